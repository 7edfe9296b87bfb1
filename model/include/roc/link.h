#pragma once

#include <cstdint>
#include <vector>

#include "roc/scenario.h"

namespace roc {

// Words of every link, slot by slot, as the receivers see them at the predicted phase
class LinkStream {
 public:
  explicit LinkStream(const Scenario& scenario);

  long train_slots(int train) const;
  bool trained(int train, int link) const;
  unsigned word(int train, int link, long slot) const;

  // Ten bits read from the line at slot and bit offset, after the phase moves of the train.
  // Offset 0 is the phase of the training.
  unsigned word_at(int train, int link, long slot, int offset) const;
  // Up to 64 line bits from a bit position, the first in the most significant place
  unsigned long long bits_at(int train, int link, long position, int count) const;
  bool moved(int train, int link) const;
  // In slot order, with the whole bits that the line model uses
  const std::vector<PhaseMove>& moves(int train, int link) const;
  void set_move_bits(int train, int link, std::size_t index, int bits);

  // Bits of the link's training answer that the ASIC inverts, in rising order
  std::vector<long> pattern_errors(int train, int link) const;

 private:
  unsigned clean_word(int train, int link, long slot) const;
  long sent_position(int train, int link, long position) const;

  const Scenario& scenario_;
  std::vector<std::vector<long>> frame_slots_;
  std::vector<std::vector<std::vector<const Fault*>>> faults_;  // train, link
  std::vector<std::vector<std::vector<Pattern>>> patterns_;     // train, link, frame when overridden
  std::vector<std::vector<int>> skews_;                         // train, link
  std::vector<std::vector<bool>> trained_;                      // train, link
  std::vector<std::vector<std::vector<PhaseMove>>> moves_;      // train, link, by slot
};

}  // namespace roc
