#pragma once

#include <array>
#include <map>
#include <string>
#include <vector>

#include "roc/pixel.h"

namespace roc {

// Logical lane l moves to a physical lane from its lane frame with sequence number n on, n mod 12 = l
struct LaneSwitch {
  int train = 0;
  long sequence = 0;
  int logical = 0;
  int physical = 0;
};

class LaneMap {
 public:
  // Refuses a malformed switch and one that gives a physical lane two logical lanes, with a reason
  bool add(const LaneSwitch& change, std::string& reason);

  // Identity before the first switch of the logical lane
  int physical_lane(int train, long sequence) const;
  const std::vector<LaneSwitch>& switches() const { return switches_; }

 private:
  std::string conflict() const;

  std::vector<LaneSwitch> switches_;  // by train, then sequence
};

// Last lane frame of each logical lane that a core reset let finish, per train
class CoreCuts {
 public:
  bool add(int train, int logical, long last_sequence, std::string& reason);
  bool lost(int train, long sequence) const;
  bool cut(int train) const { return cuts_.count(train) != 0; }

 private:
  static constexpr long kUncut = 1L << 40;
  std::map<int, std::array<long, kLanes>> cuts_;
};

}  // namespace roc
