#include "roc/receiver.h"

#include <bitset>

#include "roc/pixel.h"

namespace roc {

std::uint32_t BridgeEntry::bits() const {
  const unsigned value = (kind == SlotKind::pixel) ? (pixel & kValueMask) : 0;
  return value | (static_cast<unsigned>(kind) << 9) | (train_start ? 1u << 11 : 0u) |
         (static_cast<unsigned>(event) << 12);
}

const char* kind_name(SlotKind kind) {
  switch (kind) {
    case SlotKind::idle:
      return "IDLE";
    case SlotKind::pixel:
      return "PIXEL";
    case SlotKind::lost:
      return "LOST";
  }
  return "?";
}

const char* event_name(LinkEvent event) {
  switch (event) {
    case LinkEvent::none:
      return "-";
    case LinkEvent::locked:
      return "locked";
    case LinkEvent::lock_lost:
      return "lock_lost";
    case LinkEvent::realigned:
      return "realigned";
  }
  return "?";
}

LockState::LockState(bool trained, int trained_phase)
    : trained_(trained), locked_(trained), trained_phase_(trained_phase), phase_(trained_phase) {}

void LockState::count_phases(const PhaseWords& phases) {
  for (int phase = 0; phase < kPhaseCount; ++phase) {
    const unsigned word = phases[phase] & kWordMask;
    if (word != 0 && (word & kStartBit) == 0) phase_errors_[phase] = true;
    if ((word & kStartBit) != 0 && phase_starts_[phase] < kSurvivorStarts) ++phase_starts_[phase];
  }
}

// One surviving phase gives the nearest delay with that phase, -4 to +5 bits from the stored one.
// A move into the next word raises the window word unless the link reads a word back, and a move
// into the previous word reads a word back and is refused while it already does.
bool LockState::decide(LinkEvent& event) {
  int survivors = 0;
  int survivor = 0;
  for (int phase = 0; phase < kPhaseCount; ++phase) {
    if (phase_starts_[phase] >= kSurvivorStarts && !phase_errors_[phase]) {
      ++survivors;
      survivor = phase;
    }
  }
  phase_starts_.fill(0);
  phase_errors_.fill(false);
  const bool up = phase_ - survivor >= kPhaseCount - kLatestBits;
  const bool down = survivor - phase_ > kLatestBits;
  if (survivors != 1 || (down && word_back_)) return false;
  phase_ = survivor;
  if (up) {
    ++word_;
    if (word_back_)
      word_back_ = false;
    else
      ++window_word_;
  } else if (down) {
    --word_;
    word_back_ = true;
  }
  event = LinkEvent::realigned;
  return true;
}

void LockState::relock_at(int offset) {
  const int position = offset + trained_phase_;
  const int word = position >= 0 ? position / 10 : -((-position + 9) / 10);
  phase_ = position - 10 * word;
  word_ = word;
  word_back_ = word_ < window_word_;
  window_word_ = word_ + (word_back_ ? 1 : 0);
  locked_ = true;
  searching_ = false;
  probation_ = 0;
  errors_ = 0;
  starts_ = 0;
  unlocked_slots_ = 0;
  phase_starts_.fill(0);
  phase_errors_.fill(false);
}

BridgeEntry LockState::receive(unsigned word, const PhaseWords* phases) {
  BridgeEntry entry;
  const bool idle = (word & kWordMask) == 0;
  const bool start = (word & kStartBit) != 0;
  const bool error = !idle && !start;

  // Untrained links have no word boundary to classify against
  if (!trained_) {
    entry.kind = SlotKind::lost;
    return entry;
  }

  if (locked_) {
    // LOCK LOSS
    // An error in the probation after a relock by prediction means that it relocked on pixel
    // bits, so lock is lost at once and the search follows without another prediction.
    const bool on_probation = probation_ > 0;
    if (on_probation) --probation_;
    errors_ = static_cast<std::uint16_t>((errors_ << 1) | (error ? 1u : 0u));
    if ((on_probation && error) || static_cast<int>(std::bitset<kLockWindow>(errors_).count()) >= kLockErrors) {
      locked_ = false;
      searching_ = on_probation;
      searched_ = searched_ || on_probation;
      probation_ = 0;
      starts_ = 0;
      unlocked_slots_ = 0;
      entry.event = LinkEvent::lock_lost;
      entry.kind = SlotKind::lost;
      return entry;
    }
    if (idle) {
      entry.kind = SlotKind::idle;
    } else if (start) {
      entry.kind = SlotKind::pixel;
      entry.pixel = word & kValueMask;
    } else {
      entry.kind = SlotKind::lost;
    }
    return entry;
  }

  // An unlocked link is LOST in every slot, also when the word is all zero
  entry.kind = SlotKind::lost;

  // TAP RE-CENTRING AND PHASE SEARCH
  if (searching_) {
    if (unlocked_slots_ < kRecentreSlots + kSearchSlots) {
      if (phases != nullptr && unlocked_slots_ >= kRecentreSlots) count_phases(*phases);
      ++unlocked_slots_;
      return entry;
    }
    searching_ = false;
    unlocked_slots_ = 0;
    if (decide(entry.event)) {
      locked_ = true;
      errors_ = 0;
    }
    return entry;
  }

  // RELOCK BY PREDICTION
  starts_ = start ? starts_ + 1 : 0;
  if (starts_ == kRelockStarts) {
    locked_ = true;
    probation_ = kProbationSlots;
    errors_ = 0;
    starts_ = 0;
    entry.event = LinkEvent::locked;
    return entry;
  }
  if (++unlocked_slots_ == kPredictionSlots) {
    searching_ = true;
    searched_ = true;
    starts_ = 0;
    unlocked_slots_ = 0;
  }
  return entry;
}

}  // namespace roc
