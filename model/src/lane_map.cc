#include "roc/lane_map.h"

#include <algorithm>
#include <tuple>

#include "roc/lane.h"

namespace roc {

namespace {

constexpr long kSequenceLimit = 1L << 24;

bool before(const LaneSwitch& a, const LaneSwitch& b) {
  return std::tie(a.train, a.sequence) < std::tie(b.train, b.sequence);
}

}  // namespace

bool LaneMap::add(const LaneSwitch& change, std::string& reason) {
  if (change.logical < 0 || change.logical >= kLanes) {
    reason = "logical lane " + std::to_string(change.logical) + " out of range 0 to 11";
    return false;
  }
  if (change.physical < 0 || change.physical >= kPhysicalLanes) {
    reason = "physical lane " + std::to_string(change.physical) + " out of range 0 to 12";
    return false;
  }
  if (change.train < 0 || change.sequence < 0 || change.sequence >= kSequenceLimit) {
    reason = "train " + std::to_string(change.train) + " or sequence number " +
             std::to_string(change.sequence) + " out of range";
    return false;
  }
  if (change.sequence % kLanes != change.logical) {
    reason = "lane frame " + std::to_string(change.sequence) + " is not on logical lane " +
             std::to_string(change.logical);
    return false;
  }

  // The same record handed in twice is taken once
  const auto same = std::find_if(switches_.begin(), switches_.end(), [&](const LaneSwitch& other) {
    return other.train == change.train && other.sequence == change.sequence;
  });
  if (same != switches_.end()) {
    if (same->physical == change.physical) return true;
    reason = "lane frame " + std::to_string(change.sequence) + " of train " + std::to_string(change.train) +
             " already switched to physical lane " + std::to_string(same->physical);
    return false;
  }

  const auto place = std::upper_bound(switches_.begin(), switches_.end(), change, before);
  const auto inserted = switches_.insert(place, change);
  reason = conflict();
  if (reason.empty()) return true;
  switches_.erase(inserted);
  return false;
}

// Walks the switches in lane frame order and checks that no physical lane has two sources
std::string LaneMap::conflict() const {
  std::array<int, kLanes> route;
  for (int lane = 0; lane < kLanes; ++lane) route[lane] = lane;
  for (const LaneSwitch& change : switches_) {
    route[change.logical] = change.physical;
    for (int other = 0; other < kLanes; ++other) {
      if (other == change.logical || route[other] != change.physical) continue;
      return "physical lane " + std::to_string(change.physical) + " would carry logical lanes " +
             std::to_string(other) + " and " + std::to_string(change.logical) + " from lane frame " +
             std::to_string(change.sequence) + " of train " + std::to_string(change.train);
    }
  }
  return {};
}

int LaneMap::physical_lane(int train, long sequence) const {
  if (train < 0 || sequence < 0) return -1;
  const int logical = static_cast<int>(sequence % kLanes);
  int physical = logical;
  const LaneSwitch point{train, sequence, logical, 0};
  for (const LaneSwitch& change : switches_) {
    if (before(point, change)) break;
    if (change.logical == logical) physical = change.physical;
  }
  return physical;
}

bool CoreCuts::add(int train, int logical, long last_sequence, std::string& reason) {
  if (train < 0 || logical < 0 || logical >= kLanes || last_sequence < -1 || last_sequence >= kSequenceLimit) {
    reason = "train, logical lane or sequence number out of range";
    return false;
  }
  if (last_sequence >= 0 && last_sequence % kLanes != logical) {
    reason = "lane frame " + std::to_string(last_sequence) + " is not on logical lane " + std::to_string(logical);
    return false;
  }
  auto found = cuts_.find(train);
  if (found == cuts_.end()) {
    std::array<long, kLanes> uncut;
    uncut.fill(kUncut);
    found = cuts_.emplace(train, uncut).first;
  }
  found->second[logical] = std::min(found->second[logical], last_sequence);
  return true;
}

bool CoreCuts::lost(int train, long sequence) const {
  const auto found = cuts_.find(train);
  if (found == cuts_.end() || sequence < 0) return false;
  return sequence > found->second[sequence % kLanes];
}

}  // namespace roc
