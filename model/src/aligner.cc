#include "roc/aligner.h"

#include <algorithm>
#include <cstdlib>

namespace roc {

namespace {

bool has(std::uint16_t mask, int link) { return ((mask >> link) & 1u) != 0; }

// No more links of the group IDLE than PIXEL
bool no_more_idle(const SlotKinds& slot, std::uint16_t group) {
  int idles = 0;
  int pixels = 0;
  for (int link = 0; link < kLinks; ++link) {
    if (!has(group, link)) continue;
    idles += (slot[link] == SlotKind::idle) ? 1 : 0;
    pixels += (slot[link] == SlotKind::pixel) ? 1 : 0;
  }
  return idles <= pixels;
}

std::uint16_t with(std::uint16_t mask, int link) { return static_cast<std::uint16_t>(mask | (1u << link)); }

std::uint16_t without(std::uint16_t mask, int link) {
  return static_cast<std::uint16_t>(mask & ~(1u << link));
}

}  // namespace

FrameAligner::FrameAligner(int matrix, int frames, long period)
    : frame_words_(matrix * matrix), frames_(frames), run_(matrix * matrix), idle_before_(true) {
  before_.fill(SlotKind::idle);
  two_before_.fill(SlotKind::idle);

  // A period shorter than a frame cannot be the ASICs' own, so it is measured instead
  if (period >= frame_words_) {
    period_ = period;
    fixed_period_ = true;
  }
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

// A rise in raw slot + from_slot, -1 to 1. A PIXEL entry with the realigned event is a relock at
// the link's own rise, where the receiver found an idle word before the start bit, so it is a rise
// whatever the entry before it.
bool FrameAligner::rises(int link, int from_slot, const SlotKinds& kinds, const SlotKinds& next) const {
  if (raw(link, from_slot, kinds, next) != SlotKind::pixel) return false;
  return raw(link, from_slot - 1, kinds, next) == SlotKind::idle || has(realigned_[from_slot + 1], link);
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
  const bool confirmed = (eligible_ & ~unconfirmed_) != 0;
  return no_more_idle(kinds, group) && (confirmed || no_more_idle(next, group));
}

bool FrameAligner::starts_on_rise(const SlotKinds& kinds, std::uint16_t rising, std::uint16_t group) const {
  int risen = 0;
  int alive = 0;
  for (int link = 0; link < kLinks; ++link) {
    if (!has(group, link)) continue;
    risen += has(rising, link) ? 1 : 0;
    alive += (kinds[link] != SlotKind::lost) ? 1 : 0;
  }
  return risen >= std::max(1, std::min(kRisingLinks, alive));
}

// Numbers follow the ASICs' count. Once the period is known, a start advances the number by the
// frames that fit in the slots since the last start, rounded half up, so a frame that no link
// showed is still counted.
int FrameAligner::next_number(long slot) const {
  if (starts_ == 0) return 0;
  if (period_ == 0) return last_number_ + 1;
  return number_after(last_number_, last_start_, slot);
}

// The number of a start in slot after a start in slot from that took number, with the period known
int FrameAligner::number_after(int number, long from, long slot) const {
  const long frames = (2 * (slot - from) + period_) / (2 * period_);
  return number + static_cast<int>(std::max(1L, frames));
}

// Once the period is known, a provisional frame restarts only within one slot of a whole number
// of periods, at least one, from the last start that was neither provisional nor a restart.
// Otherwise the return of every link from a common dropout would move the frame off the ASICs'
// grid. A provisional second frame goes by the period up to its own start.
bool FrameAligner::on_grid(long slot) const {
  if (period_ == 0) return true;
  const long distance = slot - grid_start_;
  const long periods = std::max(1L, (2 * distance + period_) / (2 * period_));
  return std::abs(distance - periods * period_) <= 1;
}

// With a measured gap of two slots or more after the first frame the later gaps may differ from
// it, so any rise restarts a provisional frame. A wrong restart meets the gap after the ASICs'
// frame before its own end, which makes its links absent.
bool FrameAligner::restarts_anywhere() const { return !fixed_period_ && period_ >= frame_words_ + 2; }

// The second frame of a train with a measured period sets the period at its start and again at
// a restart, so only a provisional second frame restarts, and it keeps its number.
bool FrameAligner::second_measured() const { return starts_ == 2 && !fixed_period_; }

// With a measured gap a provisional frame, and a frame in doubt that every link has left, gives
// way to a rise anywhere. Otherwise only a provisional frame does, on the grid or after the links
// showed a gap right after a whole frame.
bool FrameAligner::open(long slot, bool gap_shown) const {
  if (restarts_anywhere()) return provisional_ || (doubtful_ && current_.present == 0 && !second_measured());
  return provisional_ && (on_grid(slot) || gap_shown);
}

// Exactly a whole number of periods, at least one, from the last start that was neither
// provisional nor a restart
bool FrameAligner::grid_point(long slot) const {
  const long distance = slot - grid_start_;
  return distance >= period_ && distance % period_ == 0;
}

void FrameAligner::unconfirm(int link) {
  unconfirmed_ = with(unconfirmed_, link);
  select_[link] = 0;
}

void FrameAligner::step(long slot, const SlotKinds& raw_kinds, const SlotKinds& next, std::uint16_t realigned,
                        std::uint16_t next_realigned) {
  if (finished_) return;
  realigned_[1] = realigned;
  realigned_[2] = next_realigned;

  // UNCONFIRMED LINKS
  // The event of a relock one slot late stays with the correction that took it a slot earlier
  for (int link = 0; link < kLinks; ++link)
    if (has(realigned, link) && !has(consumed_, link)) unconfirm(link);
  consumed_ = 0;

  // CORRECTED KINDS
  SlotKinds kinds;
  std::uint16_t rising = 0;
  for (int link = 0; link < kLinks; ++link) {
    kinds[link] = raw(link, select_[link], raw_kinds, next);
    if (rises(link, select_[link], raw_kinds, next)) rising = with(rising, link);
  }

  // WHOLE FRAME BEFORE A GAP
  // Without a measured gap the grid holds a provisional frame, unless the links have shown a gap
  // right after a whole frame since their last common rise.
  const bool common_rise = starts_on_rise(kinds, rising, eligible_);
  const bool more_idle = !no_more_idle(kinds, eligible_);
  const bool gap_shown = full_run_;
  const bool falls = more_idle && !idle_before_;
  if (falls) last_fall_ = slot;
  if (common_rise) {
    run_ = 0;
    full_run_ = false;
  } else if (run_ < frame_words_) {
    ++run_;
    full_run_ = full_run_ || (run_ == frame_words_ && more_idle && !idle_before_ && period_ != 0 && !fixed_period_);
  }
  idle_before_ = more_idle;

  const bool between = !in_frame_;
  const bool after_end = closing_;
  const bool confirmed_eligible = (eligible_ & ~unconfirmed_) != 0;
  bool starts = false;
  bool forced = false;
  bool restarts = false;

  // FRAME START
  // A provisional frame gives way to a rise of its links, all eligible links counting.
  const std::uint16_t group = start_group();
  bool gap_only = false;  // a restart that only the gap after a whole frame allows
  if (between) {
    starts = after_end ? starts_after_end(kinds, next, group) : starts_on_rise(kinds, rising, group);
    // A set period keeps every later start on its grid and fills each grid slot left empty
    if (fixed_period_ && starts_ > 0) {
      starts = starts && on_grid(slot);
      forced = !starts && grid_point(slot);
      starts = starts || forced;
    }

    // A frame that every link left before its end is no legal traffic, so the next grid slot
    // starts a frame even when no link shows it
    if (held_ && !starts) {
      forced = grid_point(slot);
      starts = forced;
    }
  } else if (position_ > (forced_ ? 0 : 1) && open(slot, gap_shown)) {
    // The design counts the rises of the slot after a forced start before that start has moved
    // the links it corrected, so it leaves those links out, and the model does the same.
    const auto risen = position_ == 1 ? static_cast<std::uint16_t>(rising & ~forced_corrected_) : rising;
    restarts = starts_on_rise(kinds, risen, eligible_);
    gap_only = !restarts_anywhere() && !fixed_period_ && !on_grid(slot);
  }

  // A rise half a period or more after the grid slot of the frame's number holds the next frame
  // of the ASICs. The frame ends there with every link absent and the next one starts at the
  // rise, unless its number is past the train. A restart that sets the period keeps the number.
  // A restart off the grid that only the gap after a whole frame allows holds the frame after the
  // one that the links' last common rise began. It keeps the number when that rise began an
  // earlier frame, and cuts when it began the current frame or a later one.
  const long since_start = slot - last_start_;
  bool cuts = false;
  if (restarts && !second_measured() &&
      (gap_only ? run_number_ >= current_.number : 2 * (slot - restart_base_) >= period_)) {
    restarts = false;
    cuts = current_.number + 1 < frames_;
  }
  // FALL INSIDE A FRAME AT A RETURN
  // A frame that a rise started after counting a frame that no link showed can hold the return of
  // every link from a dropout inside the ASICs' frame before that number. The gap after that ASIC
  // frame then falls inside it, and the ASIC frame began one frame before the links' fall, not
  // before their last fall ahead of the start, or its rise would have started a frame. When the
  // number taken from that slot is lower, the frame takes it, and that slot becomes its grid slot
  // and the base of the grid. The next start counts from that grid slot, as after a cut, and the
  // later numbers still count from the frame's own start. The number of the links' last common
  // rise moves with the frame. The first fall decides, unless the frame restarts or is cut in that
  // slot. The number changes in the slot after the fall, unless the frame restarts, is cut or has
  // ended by then, so the decisions of that slot still see the number before.
  const bool lowers = lower_due_ && in_frame_ && !starts && !cuts && !restarts;
  lower_due_ = false;
  if (fall_open_ && in_frame_ && !starts && !cuts && !restarts && position_ > 0 && falls) {
    const long began = slot - frame_words_;
    const int number = number_after(fall_number_, fall_start_, began);
    lower_due_ = number < current_.number && began >= fall_low_;
    lower_number_ = number;
    lower_began_ = began;
    fall_open_ = false;
  }

  int number = current_.number;
  if (cuts) {
    current_.present = 0;
    current_.unconfirmed = 0;
    records_.push_back(current_);
    starts = true;
  }

  bool ends_readout = false;
  if (starts) {
    number = next_number(slot);
    ends_readout = number >= frames_;
    starts = !ends_readout;
  }

  // CHECK AFTER THE END
  if (closing_) {
    if (!starts) {
      for (int link = 0; link < kLinks; ++link) {
        if (kinds[link] != SlotKind::idle) current_.present = without(current_.present, link);
      }
    } else if (restarts_anywhere() && doubtful_) {
      // A missing gap in a train with gaps can be the return from a dropout inside the frame
      current_.unconfirmed = current_.present;
    }
    current_.unconfirmed &= current_.present;
    records_.push_back(current_);
    closing_ = false;
  }
  if (ends_readout) {
    finished_ = true;
    return;
  }

  // WORD CORRECTION
  // An unconfirmed link that rose within one slot of the start takes its entries that many slots
  // later or earlier from now on. A rise at the start itself is preferred, then the earlier one.
  // Without a gap before the start, a rise next to it only ends a dropout and moves no link. That
  // holds for the rise in the first slot after a frame end at a restart in the slot after it.
  std::uint16_t corrected = 0;
  const bool no_gap_before = restarts && position_ == 1 && without_gap_;
  if ((starts && !after_end) || restarts) {
    for (int link = 0; link < kLinks; ++link) {
      if (!has(unconfirmed_, link)) continue;
      for (int move : {0, -1, 1}) {
        if (move == -1 && no_gap_before) continue;
        if (!rises(link, move, raw_kinds, next)) continue;
        select_[link] = move;
        unconfirmed_ = without(unconfirmed_, link);
        kinds[link] = SlotKind::pixel;
        rising = with(rising, link);
        corrected = with(corrected, link);
        if (move == 1 && has(next_realigned, link)) consumed_ = with(consumed_, link);
        break;
      }
    }
  }
  if (starts) forced_corrected_ = forced ? corrected : 0;

  // FRAME NUMBER
  const bool provisional = starts && (forced || (after_end && !confirmed_eligible));
  if (starts) {
    if (starts_ == 0) first_start_ = slot;
    if (starts_ == 1 && !fixed_period_) period_ = slot - first_start_;
    ++starts_;
    current_.abandoned = -1;
  } else if (restarts) {
    if (second_measured()) period_ = slot - first_start_;
    current_.abandoned = current_.start;
  }
  if (cuts || (starts && after_end && doubtful_ && restarts_anywhere()) || (starts && renumbered_))
    restart_base_ += (number - last_number_) * period_;
  else if (starts)
    restart_base_ = last_start_ + (number - last_number_) * period_;
  // A lower number from a fall in the slot before. The number of the links' last common rise
  // moves down with it, and a common rise in this slot counts from the moved grid slot.
  if (lowers) {
    current_.number = lower_number_;
    last_number_ = lower_number_;
    restart_base_ = lower_began_;
    grid_start_ = lower_began_;
    run_number_ -= 1;
    renumbered_ = true;
  }
  // Number of the ASIC frame that a common rise begins: its own at a start or restart, else the
  // next one between frames or from half a period after the grid slot, else the current one.
  // Without a start the frame, its number and its grid slot are still those of the slot.
  if (common_rise) {
    if (starts || restarts)
      run_number_ = number;
    else if (!in_frame_)
      run_number_ = current_.number + 1;
    else
      run_number_ = current_.number + (period_ != 0 && 2 * (slot - restart_base_) >= period_ ? 1 : 0);
  }
  if (starts) {
    renumbered_ = false;
    fall_open_ = !after_end && !forced && !fixed_period_ && number - last_number_ >= 2;
    fall_low_ = last_fall_;
    fall_start_ = last_start_;
    fall_number_ = last_number_;
  } else if (restarts) {
    fall_open_ = false;
  }
  if (starts || restarts) {
    last_start_ = slot;
    last_number_ = number;
  }
  if (starts && !provisional) grid_start_ = slot;

  // PRESENCE
  // A restart is a start at a rise like one between frames
  const bool at_rise = (starts && !after_end) || restarts;
  if (starts) {
    forced_ = forced;
    without_gap_ = after_end;
    flag_all_ = after_end && restarts_anywhere() && doubtful_;
    doubtful_ = cuts || forced || (after_end ? doubtful_ : since_start > period_ || left_);
    held_ = false;
  } else if (restarts) {
    flag_all_ = false;
    doubtful_ = true;
  }
  if (starts || restarts) {
    in_frame_ = true;
    provisional_ = provisional;
    position_ = 0;
    current_.number = number;
    current_.start = slot;
    current_.present = 0;
    current_.select = select_;
    for (int link = 0; link < kLinks; ++link) {
      if (kinds[link] == SlotKind::pixel && (!at_rise || has(rising, link)))
        current_.present = with(current_.present, link);
    }
  } else if (in_frame_) {
    for (int link = 0; link < kLinks; ++link) {
      if (kinds[link] != SlotKind::pixel) current_.present = without(current_.present, link);
    }
  }

  // LOSS OF SIGNAL
  // A confirmed link that does not rise at a start at a rise or a restart is unconfirmed from that
  // start, and any link that is not PIXEL in another slot of a frame from that slot. Either is read
  // at its nominal slot from the next slot on.
  if (at_rise) {
    for (int link = 0; link < kLinks; ++link)
      if (!has(unconfirmed_, link) && !has(rising, link)) unconfirm(link);
  } else if (in_frame_) {
    for (int link = 0; link < kLinks; ++link)
      if (kinds[link] != SlotKind::pixel) unconfirm(link);
  }

  // FRAME END
  if (in_frame_ && ++position_ == frame_words_) {
    in_frame_ = false;
    fall_open_ = false;
    provisional_ = false;
    current_.unconfirmed = flag_all_ ? kAllLinks : unconfirmed_;
    eligible_ = 0;
    for (int link = 0; link < kLinks; ++link) {
      if (kinds[link] == SlotKind::pixel) eligible_ = with(eligible_, link);
    }
    left_ = eligible_ == 0;
    held_ = left_ && period_ != 0;
    if (eligible_ == 0) eligible_ = kAllLinks;

    // The last frame of the train closes at its own last slot, without the check after the end
    if (current_.number == frames_ - 1) {
      current_.unconfirmed &= current_.present;
      records_.push_back(current_);
      finished_ = true;
    } else {
      closing_ = true;
    }
  }

  two_before_ = before_;
  before_ = raw_kinds;
  realigned_[0] = realigned;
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
