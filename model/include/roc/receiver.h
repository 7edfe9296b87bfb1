#pragma once

#include <array>
#include <cstdint>

namespace roc {

enum class SlotKind : unsigned { idle = 0, pixel = 1, lost = 2 };
enum class LinkEvent : unsigned { none = 0, locked = 1, lock_lost = 2, realigned = 3 };

inline constexpr int kLockWindow = 16;
inline constexpr int kLockErrors = 4;
inline constexpr int kRelockStarts = 4;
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

  // The caller reads the word at offset() and, while counting(), the words of all ten phases
  BridgeEntry receive(unsigned word, const PhaseWords* phases = nullptr);

  bool locked() const { return locked_; }
  bool searching() const { return searching_; }
  bool counting() const {
    return searching_ && unlocked_slots_ >= kRecentreSlots && unlocked_slots_ < kRecentreSlots + kSearchSlots;
  }
  bool searched() const { return searched_; }
  int phase() const { return phase_; }
  int trained_phase() const { return trained_phase_; }
  int offset() const { return 10 * word_ + phase_ - trained_phase_; }
  // Offset of a search phase, taken from the word timer slot of the window word
  int search_offset(int phase) const { return 10 * window_word_ + phase - trained_phase_; }
  bool word_back() const { return word_back_; }

  // Locked at an offset from the trained phase that a search of the design chose
  void relock_at(int offset);

 private:
  void count_phases(const PhaseWords& phases);
  bool decide(LinkEvent& event);

  bool trained_;
  bool locked_;
  bool searching_ = false;
  bool searched_ = false;
  int trained_phase_;
  int phase_;
  int word_ = 0;             // word offset less the trained one
  int window_word_ = 0;      // word offset of the window flags less the trained one
  bool word_back_ = false;   // slots read from the bits of the slot before
  std::uint16_t errors_ = 0;  // start-bit errors of the last 16 slots
  int starts_ = 0;            // consecutive start bits while predicting
  long unlocked_slots_ = 0;   // slots of the prediction or of the search so far
  int probation_ = 0;         // locked slots of probation left
  std::array<int, kPhaseCount> phase_starts_{};
  std::array<bool, kPhaseCount> phase_errors_{};
};

}  // namespace roc
