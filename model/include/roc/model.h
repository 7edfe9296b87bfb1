#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "roc/aligner.h"
#include "roc/lane_map.h"
#include "roc/link.h"
#include "roc/receiver.h"
#include "roc/scenario.h"

namespace roc {

// Raised when a scenario leaves the part of the link behaviour that the model covers
class CoverageError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

// Bridge entry of one slot, read at the receiver's bit offset and, during a search, at all phases
BridgeEntry receive_slot(LockState& state, const LinkStream& stream, int train, int link, long slot);

// A relock by a search in the design: the link is LOST from its loss to the relock slot, which
// carries the realigned event, and is read at the new offset from the trained phase after it
struct RelockPlan {
  long loss = 0;
  long slot = 0;
  int offset = 0;
  bool rise = false;  // the link kept lock and relocks at its rise instead
};

// A relock at a rise that the design took one slot from the model's own. The model relocks at
// the design's slot with the phase it chose itself.
struct RiseShift {
  long own = 0;
  long slot = 0;
  int phase = 0;
};

// An eye scan in the design: the link is LOST from the lock loss in slot first, and searches from
// slot end on, or to the end of the train when end is -1
struct ScanWindow {
  long first = 0;
  long end = -1;
};

struct LaneFrameId {
  int train = 0;
  int frame = 0;
  int row = 0;
  long sequence = 0;
};

class Model;

// Bridge entries of one link in slot order, from slot 0 of a train
class LinkReceiver {
 public:
  LinkReceiver(const Model& model, int train, int link);
  LinkReceiver(const Model& model, int train, int link, int trained_phase);

  BridgeEntry next();
  long slot() const { return slot_; }
  int offset() const { return state_.offset(); }
  bool rose() const { return state_.rose(); }
  int rise_offset() const { return state_.rise_offset(); }
  int rise_phase() const { return state_.rise_phase(); }
  bool start_error() const { return state_.start_error(); }
  bool rise_taken() const { return state_.rise_taken(); }
  int phase() const { return state_.phase(); }
  bool searched() const { return state_.searched(); }
  bool locked() const { return state_.locked(); }
  // Inside a relock taken from the design, where the lock state is not followed
  bool planned() const;

 private:
  const Model& model_;
  int train_;
  int link_;
  long slot_ = 0;
  LockState state_;
  const std::vector<RelockPlan>* plans_;
  std::size_t plan_ = 0;
  const std::vector<RiseShift>* shifts_;
  const std::vector<ScanWindow>* scans_;
  std::size_t scan_ = 0;
};

class Model {
 public:
  explicit Model(Scenario scenario);
  static std::unique_ptr<Model> load(const std::string& path);

  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

  const Scenario& scenario() const { return scenario_; }
  const LinkStream& stream() const { return stream_; }
  int matrix() const { return scenario_.matrix; }

  // Bit offset the receiver trained to, as given by the scenario or by the trained delay of the
  // design, 0 when neither is known
  int trained_phase(int train, int link) const;
  // Offset from the trained phase at which the receiver reads that slot
  int read_offset(int train, int link, long slot) const;

  // Frames are aligned again when a relock taken from the design changed the train
  const std::vector<FrameRecord>& frames(int train) const;
  // By frame number, nullptr for a number that the core skips or never closes
  const FrameRecord* frame(int train, int frame) const;

  // Pixels of one image row in column order, zero for absent links
  std::vector<std::uint16_t> image_row(int train, int frame, int row) const;
  std::vector<std::uint8_t> lane_frame(int train, int frame, int row, bool overrun) const;

  // LANE MAP
  bool map_switch(const LaneSwitch& change, std::string& reason) { return map_.add(change, reason); }
  int physical_lane(int train, long sequence) const { return map_.physical_lane(train, sequence); }
  // Lane frames that a physical lane carries, in the order it sends them, lost ones left out
  std::vector<LaneFrameId> physical_stream(int physical) const;

  // CORE RESETS
  bool core_cut(int train, int logical, long last_sequence, std::string& reason);
  // 1 when lost to a core reset or never closed by the core, 0 when it must arrive, -1 when out of range
  int lane_frame_lost(int train, int frame, int row) const;

  // RELOCKS OF THE DESIGN
  // Whether the model follows the search of this link itself, or takes its relocks from the design
  bool follows_search(int train, int link) const;
  bool relock(int train, int link, long slot, int delay_bits, std::string& reason);
  bool trained_delay(int train, int link, int delay_bits, std::string& reason);
  // The design kept lock through the move at this slot and reads it as this whole number of bits
  bool move_read(int train, int link, long slot, int bits, std::string& reason);
  const std::vector<RelockPlan>* relock_plans(int train, int link) const;
  const std::vector<RiseShift>* rise_shifts(int train, int link) const;

  // EYE SCANS OF THE DESIGN
  // A scan with the same first slot as one taken before sets its end
  bool scan(int train, int link, long first, long end, std::string& reason);
  const std::vector<ScanWindow>* scans(int train, int link) const;

  void check_expectations(int train) const;
  // Counts the changes of relocks, so a cursor knows when its entries are stale
  long generation() const { return generation_; }

 private:
  struct DesignRelock {
    long slot = 0;
    int delay_bits = 0;
  };

  void align(int train) const;
  int asic_frame(int train, long start) const;
  void check_phase_independence(int train, int link, long slots) const;
  bool plan_relocks(int train, int link, std::string& reason);

  Scenario scenario_;
  LinkStream stream_;
  LaneMap map_;
  CoreCuts cuts_;
  std::map<std::pair<int, int>, std::vector<DesignRelock>> relocks_;  // train, link
  std::map<std::pair<int, int>, std::vector<RelockPlan>> plans_;
  std::map<std::pair<int, int>, std::vector<RiseShift>> shifts_;  // train, link: relocks taken at a rise
  std::map<std::pair<int, int>, int> trained_delays_;
  std::map<std::tuple<int, int, long>, int> read_bits_;  // train, link, move slot
  std::map<std::pair<int, int>, std::vector<ScanWindow>> scans_;  // train, link
  long generation_ = 0;

  mutable std::vector<bool> aligned_;
  mutable std::vector<std::vector<FrameRecord>> frames_;
  mutable std::vector<std::vector<std::vector<std::pair<long, int>>>> offsets_;  // train, link: from slot, offset
};

// Bridge entries of one link, computed in slot order and restarted when asked for an earlier slot
class BridgeCursor {
 public:
  explicit BridgeCursor(const Model& model) : model_(model) {}
  BridgeEntry entry(int train, int link, long slot);

 private:
  const Model& model_;
  int train_ = -1;
  int link_ = -1;
  long generation_ = -1;
  std::unique_ptr<LinkReceiver> receiver_;
  BridgeEntry last_;
};

}  // namespace roc
