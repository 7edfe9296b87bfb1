#pragma once

#include <cstdint>
#include <istream>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

namespace roc {

inline constexpr int kMaxFrames = 640;
inline constexpr int kMaxTrains = 256;
inline constexpr int kMaxIdleWords = 1280;
inline constexpr int kMaxSkew = 31;
inline constexpr int kMaxPhaseBits = 10;
inline constexpr int kPhaseSteps = 8;  // phase moves are given in eighths of a bit
inline constexpr int kMaxJitterPs = 1428;  // half a bit at 350 Mb/s
inline constexpr int kMaxWriteDelayNs = 1000000;
inline constexpr int kMaxSweepWrites = 4096;
inline constexpr long kTrainingBits = 175000;  // training limit of 0.5 ms at 350 Mb/s
inline constexpr int kMaxPatternPpm = 1000000;
inline constexpr int kMaxPhaseTotal = 100;  // bits added to one link over the run
inline constexpr int kMaxFramePeriod = 0xFFFF;  // FRAME_PERIOD is 16 bits wide

class ScenarioError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

enum class PatternKind { random, saturated, constant };

struct Pattern {
  PatternKind kind = PatternKind::random;
  unsigned value = 0;
};

enum class FaultKind { stuck_low, stuck_high, start_error, word };

struct Fault {
  int link = 0;
  int train = 0;
  long first = 0;
  long last = 0;  // -1 for the end of the train
  FaultKind kind = FaultKind::stuck_low;
  unsigned value = 0;  // 10-bit line word of a word fault
  int line = 0;
};

enum class ResetDomain { link, core, lane, host };

// A soft reset of one domain during the readout. The model's expected frames ignore it.
struct DomainReset {
  ResetDomain domain = ResetDomain::link;
  int train = 0;
  int frame = 0;
  int hold_us = 4;  // read by the testbench only, never set for host
  int line = 0;
};

// FT232H clock stopped during the readout, testbench only
struct ClockStop {
  int train = 0;
  int frame = 0;
  int ns = 0;          // written in microseconds with up to three decimals
  bool reply = false;  // the stop begins inside a reply
  int reply_byte = 6;  // reply bytes taken before the stop
  int phase_ns = -1;   // stop this long after a clk_ref edge, -1 for any
  int line = 0;
};

// Serial stream of one link delayed by more bits from one slot on. A move that is not a whole
// number of bits is read by the line model as the nearest whole number, halves rounded up.
struct PhaseMove {
  int link = 0;
  int train = 0;
  long slot = 0;
  int bits = 0;
  int eighths = 0;
  bool common = false;  // from a phase all line
  int line = 0;
};

// LANE_MAP write by the host, timed by the testbench
struct MapWrite {
  int train = 0;
  int frame = 0;
  int logical = 0;
  int physical = 0;
  int delay_ns = 0;
  int line = 0;
};

// Alternating writes of the spare and the own lane across lane frame ends, testbench only
struct MapSweep {
  int train = 0;
  int frame = 0;
  int logical = 0;
  int count = 0;
  int line = 0;
};

// Core soft reset timed to reach the lane side at one symbol of a lane frame
struct CoreResetAt {
  int train = 0;
  int frame = 0;
  int logical = 0;
  int symbol = 0;
  int switch_to = -1;  // physical lane of a pending LANE_MAP write, -1 for none
  bool ahead = false;  // the write lands while the lane frame before is in flight
  int line = 0;
};

// Eye scan started or aborted by the host in the middle of a frame, testbench only. The model
// takes the scan itself from the design.
struct EyeScanCommand {
  int train = 0;
  int frame = 0;  // past the last frame for a scan after the readout
  int link = 0;
  bool abort = false;
  int line = 0;
};

// Lane test pattern commands of the host, testbench only
enum class LaneTestKind { on, off, error, sweep };

struct LaneTest {
  LaneTestKind kind = LaneTestKind::on;
  int train = 0;
  int frame = 0;
  int lane = 0;    // physical lane, or the logical lane of a sweep
  int count = 0;   // writes of a sweep
  int line = 0;
};

// Presence of one link in every frame of a train from one frame on, up to the next line of that
// link and train
struct LinkExpectation {
  int link = 0;
  int train = 0;
  int frame = 0;
  int last = -1;  // last frame covered, -1 for the end of the train
  bool present = false;
  bool confirmed = false;  // present with its unconfirmed bit clear
  bool relock = false;  // from expect_relock
  int line = 0;
};

// Counters of one link read at the end of the run, which only the testbench checks
struct CountExpectation {
  int link = 0;
  int lock_losses = 0;
  int realignments = 0;
  int start_errors = 0;
  int line = 0;
};

// One inverted bit of a link's training answer
struct PatternError {
  int link = 0;
  int train = 0;
  long bit = 0;
  int line = 0;
};

struct Scenario {
  std::string name;
  int matrix = 16;
  int frames = 1;
  int trains = 1;
  std::uint64_t seed = 0;
  int lead = 8;
  int gap = 0;
  int frame_period = 0;  // FRAME_PERIOD in slots, 0 to measure the period
  Pattern pattern;
  bool expect_drops = false;
  bool expect_own_pixels = false;  // every present, confirmed link carries its ASIC's words

  std::map<std::pair<int, int>, int> gap_at;                // train, frame
  std::map<std::tuple<int, int, int>, Pattern> pattern_at;  // link, train, frame
  std::map<std::pair<int, int>, int> skew;                  // link, train
  std::set<std::pair<int, int>> untrained;                  // link, train
  std::vector<Fault> faults;
  std::vector<DomainReset> resets;
  std::set<int> trace_trains;
  std::vector<ClockStop> clock_stops;
  std::vector<PhaseMove> phase_moves;  // in file order
  int pattern_error_ppm = 0;
  std::vector<PatternError> pattern_errors;
  std::map<std::pair<int, int>, int> bit_offset;  // link, train
  std::vector<LinkExpectation> expectations;
  std::vector<CountExpectation> count_expectations;
  int jitter_ps = 0;
  std::vector<MapWrite> map_writes;
  std::vector<MapSweep> map_sweeps;
  std::vector<CoreResetAt> core_resets_at;
  std::vector<LaneTest> lane_tests;
  std::vector<EyeScanCommand> eye_scans;
  std::vector<int> spare_parities;   // K28.5 count parity at each switch onto the spare, 1 odd
  std::map<int, int> trace_lost;     // train, TRACE_LOST expected after it

  int frame_words() const { return matrix * matrix; }
  int idle_before(int train, int frame) const;
  long frame_slot(int train, int frame) const;
  int link_skew(int train, int link) const;
  long train_slots(int train) const;
  int trained_phase(int train, int link) const;  // -1 when not given
  int lane_frame_symbols() const { return 18 + 9 * matrix; }  // SOP to EOP
  // Every move a whole number of bits and no jitter, so the model follows each search itself
  bool integer_moves() const;
};

// Whole bits that a move in eighths reads as until the design hands in how it read it: the nearest
// whole number of bits, a half rounded up
int move_read_bits(int eighths);

Scenario parse_scenario(std::istream& input, const std::string& name);
Scenario parse_scenario_text(const std::string& text, const std::string& name = "scenario");
Scenario load_scenario(const std::string& path);

}  // namespace roc
