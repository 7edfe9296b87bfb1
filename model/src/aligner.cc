#include "roc/aligner.h"

#include <algorithm>

namespace roc {

namespace {

bool has(std::uint16_t mask, int link) { return ((mask >> link) & 1u) != 0; }

std::uint16_t with(std::uint16_t mask, int link) { return static_cast<std::uint16_t>(mask | (1u << link)); }

std::uint16_t without(std::uint16_t mask, int link) {
  return static_cast<std::uint16_t>(mask & ~(1u << link));
}

}  // namespace

FrameAligner::FrameAligner(int matrix, int frames) : frame_words_(matrix * matrix), frames_(frames) {
  before_.fill(SlotKind::idle);
  two_before_.fill(SlotKind::idle);
}

// Raw kind of the link at slot + from_slot, -2 to 1
SlotKind FrameAligner::raw(int link, int from_slot, const SlotKinds& kinds, const SlotKinds& next) const {
  switch (from_slot) {
    case -2:
      return two_before_[link];
    case -1:
      return before_[link];
    case 0:
      return kinds[link];
    default:
      return next[link];
  }
}

// Unconfirmed links start a frame only when no confirmed link is eligible
std::uint16_t FrameAligner::start_group() const {
  const auto confirmed = static_cast<std::uint16_t>(eligible_ & ~unconfirmed_);
  return confirmed != 0 ? confirmed : eligible_;
}

// With only unconfirmed links eligible, the links may all be a word late and still show the
// last pixel of the frame in this slot. The start then needs the next raw slot to agree as well,
// which keeps a common late relock from starting a frame one slot after the end of the frame in
// which it relocked.
bool FrameAligner::starts_after_end(const SlotKinds& kinds, const SlotKinds& next, std::uint16_t group) const {
  const auto more_pixels = [group](const SlotKinds& slot) {
    int idles = 0;
    int pixels = 0;
    for (int link = 0; link < kLinks; ++link) {
      if (!has(group, link)) continue;
      idles += (slot[link] == SlotKind::idle) ? 1 : 0;
      pixels += (slot[link] == SlotKind::pixel) ? 1 : 0;
    }
    return idles <= pixels;
  };
  const bool confirmed = (eligible_ & ~unconfirmed_) != 0;
  return more_pixels(kinds) && (confirmed || more_pixels(next));
}

bool FrameAligner::starts_on_rise(const SlotKinds& kinds, const SlotKinds& previous, std::uint16_t group) const {
  int rising = 0;
  int alive = 0;
  for (int link = 0; link < kLinks; ++link) {
    if (!has(group, link)) continue;
    rising += (previous[link] == SlotKind::idle && kinds[link] == SlotKind::pixel) ? 1 : 0;
    alive += (kinds[link] != SlotKind::lost) ? 1 : 0;
  }
  return rising >= std::max(1, std::min(kRisingLinks, alive));
}

void FrameAligner::step(long slot, const SlotKinds& raw_kinds, const SlotKinds& next, std::uint16_t realigned) {
  if (finished()) return;

  // UNCONFIRMED LINKS
  for (int link = 0; link < kLinks; ++link) {
    if (!has(realigned, link)) continue;
    unconfirmed_ = with(unconfirmed_, link);
    select_[link] = 0;
  }

  // CORRECTED KINDS
  SlotKinds kinds;
  SlotKinds previous;
  for (int link = 0; link < kLinks; ++link) {
    kinds[link] = raw(link, select_[link], raw_kinds, next);
    previous[link] = raw(link, select_[link] - 1, raw_kinds, next);
  }

  const bool between = !in_frame_;
  bool starts = false;

  // FRAME START
  const std::uint16_t group = start_group();
  if (between) starts = closing_ ? starts_after_end(kinds, next, group) : starts_on_rise(kinds, previous, group);

  // CHECK AFTER THE END
  if (closing_) {
    if (!starts) {
      for (int link = 0; link < kLinks; ++link) {
        if (kinds[link] != SlotKind::idle) current_.present = without(current_.present, link);
      }
    }
    current_.unconfirmed &= current_.present;
    records_.push_back(current_);
    closing_ = false;
  }

  // WORD CORRECTION
  // An unconfirmed link that rose within one slot of the start takes its entries that many slots
  // later or earlier from now on. A rise at the start itself is preferred, then the earlier one.
  if (starts) {
    for (int link = 0; link < kLinks; ++link) {
      if (!has(unconfirmed_, link)) continue;
      for (int move : {0, -1, 1}) {
        if (raw(link, move - 1, raw_kinds, next) != SlotKind::idle || raw(link, move, raw_kinds, next) != SlotKind::pixel)
          continue;
        select_[link] = move;
        unconfirmed_ = without(unconfirmed_, link);
        kinds[link] = SlotKind::pixel;
        previous[link] = SlotKind::idle;
        break;
      }
    }
  }

  // PRESENCE
  if (starts) {
    in_frame_ = true;
    position_ = 0;
    current_.number = started_++;
    current_.start = slot;
    current_.present = 0;
    current_.select = select_;
    for (int link = 0; link < kLinks; ++link) {
      const bool idle_before = !previous_between_ || previous[link] == SlotKind::idle;
      if (kinds[link] == SlotKind::pixel && idle_before) current_.present = with(current_.present, link);
    }
  } else if (in_frame_) {
    for (int link = 0; link < kLinks; ++link) {
      if (kinds[link] != SlotKind::pixel) current_.present = without(current_.present, link);
    }
  }

  // FRAME END
  if (in_frame_ && ++position_ == frame_words_) {
    in_frame_ = false;
    current_.unconfirmed = unconfirmed_;
    eligible_ = 0;
    for (int link = 0; link < kLinks; ++link) {
      if (kinds[link] == SlotKind::pixel) eligible_ = with(eligible_, link);
    }
    if (eligible_ == 0) eligible_ = kAllLinks;

    // The last frame of the train closes at its own last slot, without the check after the end
    if (current_.number == frames_ - 1) {
      current_.unconfirmed &= current_.present;
      records_.push_back(current_);
    } else {
      closing_ = true;
    }
  }

  previous_between_ = between && !starts;
  two_before_ = before_;
  before_ = raw_kinds;
}

bool overrun_flag(int frame, int last_whole) { return frame != last_whole + 1; }

std::vector<bool> overrun_flags(const std::vector<int>& whole_frames) {
  std::vector<bool> flags;
  int last_whole = -1;
  for (int frame : whole_frames) {
    flags.push_back(overrun_flag(frame, last_whole));
    last_whole = frame;
  }
  return flags;
}

}  // namespace roc
