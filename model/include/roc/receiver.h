#pragma once

#include <array>
#include <cstdint>

namespace roc {

enum class SlotKind : unsigned { idle = 0, pixel = 1, lost = 2 };
enum class LinkEvent : unsigned { none = 0, locked = 1, lock_lost = 2, realigned = 3 };

inline constexpr int kLockWindow = 16;
inline constexpr int kLockErrors = 4;
inline constexpr int kRelockStarts = 4;
inline constexpr int kNotedRun = 16;       // start bits at a noted phase that end a prediction there
inline constexpr int kNotedAge = 48;       // slots after a note in which its run can relock
inline constexpr int kPredictionSlots = 64;
inline constexpr int kSearchSlots = 64;
inline constexpr int kRecentreSlots = 560;  // tap re-centring ahead of the phase search
inline constexpr int kProbationSlots = 64;  // locked slots after a relock by prediction
inline constexpr int kSurvivorStarts = 8;
inline constexpr int kLatestBits = 5;  // a search moves the delay by -4 to +5 bits
inline constexpr int kPhaseCount = 10;

using PhaseWords = std::array<unsigned, kPhaseCount>;

struct BridgeEntry {
  unsigned pixel = 0;
  SlotKind kind = SlotKind::idle;
  bool train_start = false;
  LinkEvent event = LinkEvent::none;

  std::uint32_t bits() const;
};

const char* kind_name(SlotKind kind);
const char* event_name(LinkEvent event);

// Lock rules of one receiver: prediction at the stored bit offset, then the phase search
class LockState {
 public:
  explicit LockState(bool trained, int trained_phase = 0);

  // The caller reads the word at offset() and, while counting(), locked() or tied(), the words of
  // all ten phases. While locked() or tied() it also gives those of the slot before.
  BridgeEntry receive(unsigned word, const PhaseWords* phases = nullptr, const PhaseWords* before = nullptr);

  bool locked() const { return locked_; }
  bool searching() const { return searching_; }
  bool counting() const {
    return searching_ && unlocked_slots_ >= kRecentreSlots && unlocked_slots_ < kRecentreSlots + kSearchSlots;
  }
  bool searched() const { return searched_; }
  // Two or more phases passed the last search, and the link waits for its rise from idle
  bool tied() const { return tied_; }
  int phase() const { return phase_; }
  int trained_phase() const { return trained_phase_; }
  int offset() const { return 10 * word_ + phase_ - trained_phase_; }
  // Offset of a search phase, taken from the word timer slot of the window word
  int search_offset(int phase) const { return 10 * window_word_ + phase - trained_phase_; }
  bool word_back() const { return word_back_; }
  // The last slot relocked at a rise, and the offset at which it read its own entry
  bool rose() const { return rose_; }
  int rise_offset() const { return rise_offset_; }
  // Phase of the rise in the last slot, -1 when none or when no phase words came with it
  int rise_phase() const { return rise_phase_; }
  // The rise of the last slot is one that relocks a locked link, also where a design relock held
  // or forced it
  bool rise_taken() const { return rise_taken_; }
  // A rise is noted, also after a lock loss, so the phase words of every slot are needed
  bool noted() const { return noted_; }
  // The last slot read a start-bit error at the offset it had before any relock in that slot
  bool start_error() const { return start_error_; }

  // Locked at an offset from the trained phase that a search of the design chose
  void relock_at(int offset);

  // A rise relock that the design took one slot from the model's own. The next slot relocks at
  // the phase given, or keeps its phase where the model would relock.
  void force_rise(int phase) { forced_phase_ = phase; }
  void hold_rise() { held_ = true; }
  bool forced() const { return forced_phase_ >= 0; }

  // An eye scan holds the link unlocked with its offset kept, and the search with re-centring
  // follows it
  void begin_scan();
  void end_scan();

 private:
  void count_phases(const PhaseWords& phases);
  int decide(LinkEvent& event);
  bool accept(int phase, LinkEvent& event);
  int rising_phase(const PhaseWords& phases, const PhaseWords& before) const;
  void relock_at_rise(int phase, const PhaseWords& phases, const PhaseWords& before, BridgeEntry& entry);
  void enter_lock();
  void count_noted(const PhaseWords& phases);

  bool trained_;
  bool locked_;
  bool searching_ = false;
  bool searched_ = false;
  bool tied_ = false;
  int trained_phase_;
  int phase_;
  int word_ = 0;             // word offset less the trained one
  int window_word_ = 0;      // word offset of the window flags less the trained one
  bool word_back_ = false;   // slots read from the bits of the slot before
  bool rose_ = false;
  int rise_offset_ = 0;
  int rise_phase_ = -1;
  bool rise_taken_ = false;
  bool start_error_ = false;
  unsigned last_word_ = 0;   // word read in the slot before
  unsigned earlier_word_ = 0;   // and in the two slots before that
  unsigned earliest_word_ = 0;
  bool noted_ = false;       // a rise after an idle slot waits for a second rise at its phase
  bool noted_pixel_ = false;  // the locked phase read a pixel since the note
  int noted_run_ = 0;         // start bits at the noted phase in the slots after the note
  int noted_age_ = 0;         // slots after the note
  bool noted_broken_ = false;  // a slot after the note read no start bit at its phase
  int noted_phase_ = 0;
  int forced_phase_ = -1;   // relocks the next slot at this phase
  bool held_ = false;       // the next slot does not relock at a rise
  std::uint16_t errors_ = 0;  // start-bit errors of the last 16 slots
  int starts_ = 0;            // consecutive start bits while predicting
  long unlocked_slots_ = 0;   // slots of the prediction or of the search so far
  int probation_ = 0;         // locked slots of probation left
  std::array<int, kPhaseCount> phase_starts_{};
  std::array<bool, kPhaseCount> phase_errors_{};
};

}  // namespace roc
