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

// The nearest delay with the phase, -4 to +5 bits from the stored one. A move into the next word
// raises the window word unless the link reads a word back, and a move into the previous word
// reads a word back and is refused while it already does.
bool LockState::accept(int phase, LinkEvent& event) {
  const bool up = phase_ - phase >= kPhaseCount - kLatestBits;
  const bool down = phase - phase_ > kLatestBits;
  if (down && word_back_) return false;
  phase_ = phase;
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

// Surviving phases of the search, with the link realigned when exactly one survives
int LockState::decide(LinkEvent& event) {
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
  if (survivors == 1 && !accept(survivor, event)) return 0;
  return survivors;
}

// The one phase that shows an idle word in the slot before and a start bit now, or -1
int LockState::rising_phase(const PhaseWords& phases, const PhaseWords& before) const {
  int rising = -1;
  for (int phase = 0; phase < kPhaseCount; ++phase) {
    if ((before[phase] & kWordMask) != 0 || (phases[phase] & kStartBit) == 0) continue;
    if (rising >= 0) return -1;
    rising = phase;
  }
  return rising;
}

// The word is the one that puts the new delay nearest to the stored one, the later word at five
// bits. A link that reads one word back cannot go a further word back. The entry of the slot is
// the word read at the new phase and word, except that a move into the next word gives the
// rising word and skips the next one.
void LockState::relock_at_rise(int phase, const PhaseWords& phases, const PhaseWords& before, BridgeEntry& entry) {
  const bool later = phase - phase_ <= -5;
  const bool earlier = phase - phase_ >= 6;
  const bool up = later && !word_back_;
  const bool down = word_back_ ? !later : earlier;
  const unsigned word = (down ? before[phase] : phases[phase]) & kWordMask;
  rose_ = true;
  rise_offset_ = search_offset(phase) - (down ? 10 : 0);

  if (up) ++window_word_;
  word_ = down ? window_word_ - 1 : window_word_;
  word_back_ = down;
  phase_ = phase;

  entry.kind = word == 0 ? SlotKind::idle : (word & kStartBit) != 0 ? SlotKind::pixel : SlotKind::lost;
  entry.pixel = word & kValueMask;
  entry.event = LinkEvent::realigned;
  enter_lock();
}

// Lock taken at a rise or handed in, with every count of the old lock and search cleared
void LockState::enter_lock() {
  locked_ = true;
  searching_ = false;
  tied_ = false;
  noted_ = false;
  probation_ = 0;
  errors_ = 0;
  starts_ = 0;
  unlocked_slots_ = 0;
  phase_starts_.fill(0);
  phase_errors_.fill(false);
}

void LockState::relock_at(int offset) {
  const int position = offset + trained_phase_;
  const int word = position >= 0 ? position / 10 : -((-position + 9) / 10);
  phase_ = position - 10 * word;
  word_ = word;
  word_back_ = word_ < window_word_;
  window_word_ = word_ + (word_back_ ? 1 : 0);
  enter_lock();
}

// Start bits at the noted phase in the slots after the note
void LockState::count_noted(const PhaseWords& phases) {
  if (noted_age_ < kNotedAge) ++noted_age_;
  if ((phases[noted_phase_] & kStartBit) == 0) noted_broken_ = true;
  else if (noted_run_ < kNotedRun) ++noted_run_;
}

void LockState::begin_scan() {
  locked_ = false;
  searching_ = false;
  tied_ = false;
  noted_ = false;
  probation_ = 0;
  errors_ = 0;
  starts_ = 0;
  unlocked_slots_ = 0;
}

void LockState::end_scan() {
  searching_ = true;
  searched_ = true;
  unlocked_slots_ = 0;
  phase_starts_.fill(0);
  phase_errors_.fill(false);
}

BridgeEntry LockState::receive(unsigned word, const PhaseWords* phases, const PhaseWords* before) {
  BridgeEntry entry;
  rose_ = false;
  rise_taken_ = false;
  rise_phase_ = phases != nullptr && before != nullptr ? rising_phase(*phases, *before) : -1;
  const int forced = forced_phase_;
  const bool held = held_;
  forced_phase_ = -1;
  held_ = false;
  const bool idle = (word & kWordMask) == 0;
  const bool start = (word & kStartBit) != 0;
  const bool error = !idle && !start;
  start_error_ = error;
  const bool after_idle = last_word_ == 0;
  const bool earlier_idle = earlier_word_ == 0;
  const bool steady = last_word_ == earlier_word_;
  const bool steady_before = earlier_word_ == earliest_word_;
  earliest_word_ = earlier_word_;
  earlier_word_ = last_word_;
  last_word_ = word & kWordMask;

  // Untrained links have no word boundary to classify against
  if (!trained_) {
    entry.kind = SlotKind::lost;
    return entry;
  }

  if (locked_) {
    // RISE AT ANOTHER PHASE
    // One word can fake a rise after an idle slot: a bit error in a gap, or a start bit sampled
    // as 0 at the locked phase. Such a rise is only noted. The link relocks at the next rise after
    // an idle slot at the noted phase, once the locked phase has read a pixel since the note. A
    // rise that does not follow an idle slot means that the link moved under data that kept it
    // locked (0x1FF passes at every phase), but only after a steady word, because a link sampled
    // on the edge fakes rises in random data. A later rise needs the word before to repeat, and
    // an earlier one, whose start bit falls in the word before, the two words before that to
    // match. Any rise that is not taken drops the note, or replaces it when it follows an idle
    // slot.
    bool noting = false;
    if (phases != nullptr && before != nullptr) {
      const int rising = rise_phase_;
      const bool later = rising > phase_;
      const bool rise_idle = later ? after_idle : earlier_idle;
      const bool second = noted_ && noted_pixel_ && noted_phase_ == rising;
      rise_taken_ = rising >= 0 && rising != phase_ &&
                    (rise_idle ? second : later ? steady : steady_before);
      if (forced >= 0) {
        relock_at_rise(forced, *phases, *before, entry);
        return entry;
      }
      if (rise_taken_ && !held) {
        relock_at_rise(rising, *phases, *before, entry);
        return entry;
      }
      if (rising >= 0) {
        noted_ = rising != phase_ && rise_idle;
        noted_phase_ = rising;
        noted_pixel_ = false;
        noted_run_ = 0;
        noted_age_ = 0;
        noted_broken_ = false;
        noting = true;
      }
    }
    if (!noting && phases != nullptr) count_noted(*phases);

    // LOCK LOSS
    // An error in the probation after a relock by prediction means that it relocked on pixel
    // bits, so lock is lost at once and the search follows without another prediction.
    const bool on_probation = probation_ > 0;
    if (on_probation) --probation_;
    errors_ = static_cast<std::uint16_t>((errors_ << 1) | (error ? 1u : 0u));
    if ((on_probation && error) || static_cast<int>(std::bitset<kLockWindow>(errors_).count()) >= kLockErrors) {
      locked_ = false;
      if (on_probation) noted_ = false;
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
      if (!noting) noted_pixel_ = true;
    } else {
      entry.kind = SlotKind::lost;
    }
    return entry;
  }

  // An unlocked link is LOST in every slot, also when the word is all zero
  entry.kind = SlotKind::lost;

  // TIE
  if ((tied_ || forced >= 0) && phases != nullptr && before != nullptr) {
    const int rising = forced >= 0 ? forced : held ? -1 : rising_phase(*phases, *before);
    if (rising >= 0) {
      relock_at_rise(rising, *phases, *before, entry);
      return entry;
    }
  }

  // TAP RE-CENTRING AND PHASE SEARCH
  // A tie searches again at once, without the prediction, which would relock at the old phase on
  // constant pixels, and without another re-centring. Only a rise or a search that finds one
  // phase ends it, because a search inside a gap finds none.
  if (searching_) {
    if (unlocked_slots_ < kRecentreSlots + kSearchSlots) {
      if (phases != nullptr && unlocked_slots_ >= kRecentreSlots) count_phases(*phases);
      ++unlocked_slots_;
      return entry;
    }
    searching_ = false;
    unlocked_slots_ = 0;
    const int survivors = decide(entry.event);
    if (entry.event == LinkEvent::realigned) {
      locked_ = true;
      tied_ = false;
      errors_ = 0;
    } else if (tied_ || survivors > 1) {
      tied_ = true;
      searching_ = true;
      unlocked_slots_ = kRecentreSlots;
    }
    return entry;
  }

  // RELOCK AT A NOTED RISE
  // A rise noted before the lock loss whose phase then read a start bit in every slot ends the
  // prediction there, and holds it off while that run lasts.
  const bool run_alive = noted_ && !noted_broken_ && noted_age_ < kNotedAge;
  if (run_alive && phases != nullptr && before != nullptr && noted_run_ == kNotedRun &&
      ((*phases)[noted_phase_] & kStartBit) != 0) {
    relock_at_rise(noted_phase_, *phases, *before, entry);
    return entry;
  }
  if (phases != nullptr) count_noted(*phases);

  // RELOCK BY PREDICTION
  starts_ = start ? starts_ + 1 : 0;
  if (starts_ == kRelockStarts && run_alive) starts_ = 0;
  if (starts_ == kRelockStarts) {
    noted_ = false;
    locked_ = true;
    probation_ = kProbationSlots;
    errors_ = 0;
    starts_ = 0;
    entry.event = LinkEvent::locked;
    return entry;
  }
  if (++unlocked_slots_ == kPredictionSlots) {
    noted_ = false;
    searching_ = true;
    searched_ = true;
    starts_ = 0;
    unlocked_slots_ = 0;
  }
  return entry;
}

}  // namespace roc
