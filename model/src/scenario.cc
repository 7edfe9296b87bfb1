#include "roc/scenario.h"

#include <algorithm>
#include <cctype>
#include <cerrno>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <sstream>

#include "roc/pixel.h"
#include "roc/receiver.h"

namespace roc {

int Scenario::idle_before(int train, int frame) const {
  const auto found = gap_at.find({train, frame});
  if (found != gap_at.end()) return found->second;
  return frame == 0 ? lead : gap;
}

long Scenario::frame_slot(int train, int frame) const {
  long slot = idle_before(train, 0);
  for (int previous = 1; previous <= frame; ++previous)
    slot += frame_words() + idle_before(train, previous);
  return slot;
}

int Scenario::link_skew(int train, int link) const {
  const auto found = skew.find({link, train});
  return found == skew.end() ? 0 : found->second;
}

int Scenario::trained_phase(int train, int link) const {
  const auto found = bit_offset.find({link, train});
  return found == bit_offset.end() ? -1 : found->second;
}

bool Scenario::integer_moves() const {
  if (jitter_ps != 0) return false;
  return std::all_of(phase_moves.begin(), phase_moves.end(),
                     [](const PhaseMove& move) { return move.eighths % kPhaseSteps == 0; });
}

long Scenario::train_slots(int train) const {
  int late = 0;
  for (int link = 0; link < kLinks; ++link) late = std::max(late, link_skew(train, link));
  return frame_slot(train, frames - 1) + frame_words() + late;
}

namespace {

class Parser {
 public:
  explicit Parser(const std::string& name) { scenario_.name = name; }

  void line(const std::string& text, int number);
  Scenario finish();

 private:
  [[noreturn]] void fail(const std::string& message) const { fail_at(line_, message); }
  [[noreturn]] void fail_at(int line, const std::string& message) const {
    throw ScenarioError(scenario_.name + ":" + std::to_string(line) + ": " + message);
  }

  const std::string& argument(std::size_t index, const char* what) const;
  long long number(std::size_t index, const char* what, long long low, long long high) const;
  std::uint64_t unsigned_number(std::size_t index, const char* what) const;
  int eighths(std::size_t index, const char* what, int high) const;
  long long microseconds_in_ns(std::size_t index, const char* what, long long low, long long high) const;
  void arguments(std::size_t count) const;
  void once(const std::string& directive);
  Pattern pattern(std::size_t index);
  void add_expectation(const LinkExpectation& expectation);

  Scenario scenario_;
  std::vector<std::string> words_;
  int line_ = 0;
  std::set<std::string> seen_;
  std::map<std::pair<int, int>, int> gap_lines_;
  std::map<std::tuple<int, int, int>, int> pattern_lines_;
  std::map<std::pair<int, int>, int> skew_lines_;
  std::map<std::pair<int, int>, int> untrained_lines_;
  std::map<int, int> trace_lines_;
  std::map<int, int> trace_lost_lines_;
  std::map<std::pair<int, int>, int> offset_lines_;
};

bool parse_integer(const std::string& text, long long& value) {
  if (text.empty()) return false;
  std::size_t start = (text[0] == '-') ? 1 : 0;
  int base = 10;
  if (text.size() > start + 2 && text[start] == '0' && (text[start + 1] == 'x' || text[start + 1] == 'X')) {
    base = 16;
    start += 2;
  }
  if (start >= text.size()) return false;
  for (std::size_t index = start; index < text.size(); ++index) {
    const char symbol = text[index];
    const bool digit = (symbol >= '0' && symbol <= '9') ||
                       (base == 16 && std::isxdigit(static_cast<unsigned char>(symbol)));
    if (!digit) return false;
  }
  errno = 0;
  char* end = nullptr;
  const long long magnitude = std::strtoll(text.c_str() + start, &end, base);
  if (errno == ERANGE) return false;
  value = (text[0] == '-') ? -magnitude : magnitude;
  return true;
}

const std::string& Parser::argument(std::size_t index, const char* what) const {
  if (index >= words_.size()) fail(words_[0] + ": missing " + what);
  return words_[index];
}

long long Parser::number(std::size_t index, const char* what, long long low, long long high) const {
  const std::string& text = argument(index, what);
  long long value = 0;
  if (!parse_integer(text, value)) fail(words_[0] + ": bad number '" + text + "' for " + what);
  if (value < low || value > high) {
    fail(words_[0] + ": " + what + " " + text + " out of range " + std::to_string(low) + " to " +
         std::to_string(high));
  }
  return value;
}

std::uint64_t Parser::unsigned_number(std::size_t index, const char* what) const {
  const std::string& text = argument(index, what);
  const bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
  const std::size_t start = hex ? 2 : 0;
  bool good = text.size() > start;
  for (std::size_t position = start; position < text.size(); ++position) {
    const auto symbol = static_cast<unsigned char>(text[position]);
    good = good && (hex ? std::isxdigit(symbol) != 0 : std::isdigit(symbol) != 0);
  }
  errno = 0;
  const std::uint64_t value = good ? std::strtoull(text.c_str() + start, nullptr, hex ? 16 : 10) : 0;
  if (!good || errno == ERANGE) fail(words_[0] + ": bad number '" + text + "' for " + what);
  return value;
}

// A whole or decimal number of bits that is a multiple of one eighth, 0 to high
int Parser::eighths(std::size_t index, const char* what, int high) const {
  const std::string& text = argument(index, what);
  const std::size_t point = text.find('.');
  const std::string whole = text.substr(0, point);
  const std::string fraction = point == std::string::npos ? "" : text.substr(point + 1);
  const auto digits = [](const std::string& part) {
    return std::all_of(part.begin(), part.end(), [](char symbol) { return symbol >= '0' && symbol <= '9'; });
  };
  const bool good = !whole.empty() && whole.size() <= 6 && digits(whole) && fraction.size() <= 6 &&
                    digits(fraction) && (point == std::string::npos || !fraction.empty());
  if (!good) fail(words_[0] + ": bad number '" + text + "' for " + what);

  long long scale = 1;
  long long numerator = 0;
  for (char symbol : fraction) {
    scale *= 10;
    numerator = numerator * 10 + (symbol - '0');
  }
  if ((numerator * kPhaseSteps) % scale != 0)
    fail(words_[0] + ": " + what + " " + text + " is not a whole number of eighths");
  const long long value = std::stoll(whole) * kPhaseSteps + numerator * kPhaseSteps / scale;
  if (value > static_cast<long long>(high) * kPhaseSteps)
    fail(words_[0] + ": " + what + " " + text + " out of range 0 to " + std::to_string(high));
  return static_cast<int>(value);
}

// Whole microseconds or up to three decimals, returned in nanoseconds
long long Parser::microseconds_in_ns(std::size_t index, const char* what, long long low, long long high) const {
  const std::string& text = argument(index, what);
  const std::size_t point = text.find('.');
  const std::string whole = text.substr(0, point);
  const std::string decimals = point == std::string::npos ? "" : text.substr(point + 1);
  bool good = !whole.empty() && whole.size() <= 6 && decimals.size() <= 3 &&
              (point == std::string::npos || !decimals.empty());
  for (const char symbol : whole + decimals) good = good && symbol >= '0' && symbol <= '9';
  if (!good) fail(words_[0] + ": bad time '" + text + "' for " + what);
  long long value = std::stoll(whole) * 1000;
  if (!decimals.empty()) value += std::stoll(decimals + std::string(3 - decimals.size(), '0'));
  if (value < low || value > high) {
    fail(words_[0] + ": " + what + " " + text + " out of range 0.001 to " + std::to_string(high / 1000) +
         " us");
  }
  return value;
}

void Parser::arguments(std::size_t count) const {
  if (words_.size() < count + 1)
    fail(words_[0] + ": missing arguments, expected " + std::to_string(count));
  if (words_.size() > count + 1) fail(words_[0] + ": unexpected argument '" + words_[count + 1] + "'");
}

void Parser::once(const std::string& directive) {
  if (!seen_.insert(directive).second) fail(directive + ": repeated directive");
}

Pattern Parser::pattern(std::size_t index) {
  const std::string& kind = argument(index, "pattern kind");
  if (kind == "random") {
    arguments(index);
    return {PatternKind::random, 0};
  }
  if (kind == "saturated") {
    arguments(index);
    return {PatternKind::saturated, kValueMask};
  }
  if (kind == "constant") {
    arguments(index + 1);
    return {PatternKind::constant, static_cast<unsigned>(number(index + 1, "value", 0, kValueMask))};
  }
  fail(words_[0] + ": unknown pattern '" + kind + "'");
}

// Later lines of one link and train take over from their frame on, so they must come in frame order.
void Parser::add_expectation(const LinkExpectation& expectation) {
  LinkExpectation* before = nullptr;
  for (LinkExpectation& other : scenario_.expectations) {
    if (other.link != expectation.link || other.train != expectation.train) continue;
    if (other.frame >= expectation.frame)
      fail(words_[0] + ": repeated for this link and train from frame " + std::to_string(expectation.frame) +
           " or later, see line " + std::to_string(other.line));
    before = &other;
  }
  if (before != nullptr) before->last = expectation.frame - 1;
  scenario_.expectations.push_back(expectation);
}

void Parser::line(const std::string& text, int number_of_line) {
  line_ = number_of_line;
  std::istringstream stream(text.substr(0, text.find('#')));
  words_.clear();
  for (std::string word; stream >> word;) words_.push_back(word);
  if (words_.empty()) return;

  const std::string& directive = words_[0];
  const int last_link = kLinks - 1;

  if (directive == "matrix") {
    arguments(1);
    once(directive);
    const auto value = number(1, "matrix side", 16, 64);
    if (value != 16 && value != 64) fail("matrix: side must be 16 or 64");
    scenario_.matrix = static_cast<int>(value);
  } else if (directive == "frames") {
    arguments(1);
    once(directive);
    scenario_.frames = static_cast<int>(number(1, "frame count", 1, kMaxFrames));
  } else if (directive == "trains") {
    arguments(1);
    once(directive);
    scenario_.trains = static_cast<int>(number(1, "train count", 1, kMaxTrains));
  } else if (directive == "seed") {
    arguments(1);
    once(directive);
    scenario_.seed = unsigned_number(1, "seed");
  } else if (directive == "lead") {
    arguments(1);
    once(directive);
    scenario_.lead = static_cast<int>(number(1, "idle words", 0, kMaxIdleWords));
  } else if (directive == "gap") {
    arguments(1);
    once(directive);
    scenario_.gap = static_cast<int>(number(1, "idle words", 0, kMaxIdleWords));
  } else if (directive == "frame_period") {
    arguments(1);
    once(directive);
    scenario_.frame_period = static_cast<int>(number(1, "period in slots", 0, kMaxFramePeriod));
  } else if (directive == "gap_at") {
    arguments(3);
    const int train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    const int frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    const int words = static_cast<int>(number(3, "idle words", 0, kMaxIdleWords));
    if (!gap_lines_.emplace(std::make_pair(train, frame), line_).second)
      fail("gap_at: repeated for this train and frame");
    scenario_.gap_at[{train, frame}] = words;
  } else if (directive == "pattern") {
    once(directive);
    scenario_.pattern = pattern(1);
  } else if (directive == "pattern_at") {
    const int link = static_cast<int>(number(1, "link", 0, last_link));
    const int train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    const int frame = static_cast<int>(number(3, "frame", 0, kMaxFrames - 1));
    const Pattern value = pattern(4);
    if (!pattern_lines_.emplace(std::make_tuple(link, train, frame), line_).second)
      fail("pattern_at: repeated for this link, train and frame");
    scenario_.pattern_at[{link, train, frame}] = value;
  } else if (directive == "fault") {
    arguments(words_.size() > 5 && words_[5] == "word" ? 6 : 5);
    Fault fault;
    fault.link = static_cast<int>(number(1, "link", 0, last_link));
    fault.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    fault.first = static_cast<long>(number(3, "first slot", 0, 0x7FFFFFFF));
    fault.last = (words_[4] == "end") ? -1 : static_cast<long>(number(4, "last slot", 0, 0x7FFFFFFF));
    if (fault.last >= 0 && fault.last < fault.first) fail("fault: last slot before first slot");
    const std::string& kind = words_[5];
    if (kind == "stuck_low") {
      fault.kind = FaultKind::stuck_low;
    } else if (kind == "stuck_high") {
      fault.kind = FaultKind::stuck_high;
    } else if (kind == "start_error") {
      fault.kind = FaultKind::start_error;
    } else if (kind == "word") {
      fault.kind = FaultKind::word;
      fault.value = static_cast<unsigned>(number(6, "word", 0, kWordMask));
    } else {
      fail("fault: unknown kind '" + kind + "'");
    }
    fault.line = line_;
    scenario_.faults.push_back(fault);
  } else if (directive == "untrained") {
    arguments(2);
    const int link = static_cast<int>(number(1, "link", 0, last_link));
    const int train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    if (!untrained_lines_.emplace(std::make_pair(link, train), line_).second)
      fail("untrained: repeated for this link and train");
    scenario_.untrained.insert({link, train});
  } else if (directive == "skew") {
    arguments(3);
    const int link = static_cast<int>(number(1, "link", 0, last_link));
    const int train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    const int words = static_cast<int>(number(3, "skew", -kMaxSkew, kMaxSkew));
    if (!skew_lines_.emplace(std::make_pair(link, train), line_).second)
      fail("skew: repeated for this link and train");
    scenario_.skew[{link, train}] = words;
  } else if (directive == "reset") {
    const bool host = words_.size() > 1 && words_[1] == "host";
    if (host && words_.size() > 4) fail("reset: host domain takes no hold time");
    arguments(words_.size() > 4 ? 4 : 3);
    DomainReset reset;
    const std::string& domain = words_[1];
    if (domain == "link") {
      reset.domain = ResetDomain::link;
    } else if (domain == "core") {
      reset.domain = ResetDomain::core;
    } else if (domain == "lane") {
      reset.domain = ResetDomain::lane;
    } else if (host) {
      reset.domain = ResetDomain::host;
    } else {
      fail("reset: unknown domain '" + domain + "'");
    }
    reset.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    reset.frame = static_cast<int>(number(3, "frame", 0, kMaxFrames - 1));
    if (words_.size() > 4) reset.hold_us = static_cast<int>(number(4, "hold", 1, 10000));
    reset.line = line_;
    for (const DomainReset& other : scenario_.resets)
      if (other.train == reset.train && other.frame == reset.frame)
        fail("reset: repeated for this train and frame");
    scenario_.resets.push_back(reset);
  } else if (directive == "usb_clock_stop") {
    ClockStop stop;
    std::size_t next = 4;
    if (words_.size() > next && words_[next] == "reply") {
      stop.reply = true;
      ++next;
      if (words_.size() > next && words_[next] != "phase")
        stop.reply_byte = static_cast<int>(number(next++, "reply byte", 1, 64));
    }
    if (words_.size() > next && words_[next] == "phase") {
      stop.phase_ns = static_cast<int>(number(next + 1, "phase in ns", 0, 39));
      next += 2;
    }
    if (words_.size() < 4) fail("usb_clock_stop: missing arguments, expected 3");
    if (words_.size() > next) fail("usb_clock_stop: unexpected argument '" + words_[next] + "'");
    stop.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    stop.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    stop.ns = static_cast<int>(microseconds_in_ns(3, "stop time", 1, 10000000));
    stop.line = line_;
    for (const ClockStop& other : scenario_.clock_stops)
      if (other.train == stop.train && other.frame == stop.frame)
        fail("usb_clock_stop: repeated for this train and frame");
    scenario_.clock_stops.push_back(stop);
  } else if (directive == "phase") {
    arguments(4);
    const bool all = words_[1] == "all";
    const int link = all ? 0 : static_cast<int>(number(1, "link", 0, last_link));
    PhaseMove move;
    move.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    move.slot = static_cast<long>(number(3, "slot", 0, 0x7FFFFFFF));
    move.eighths = eighths(4, "bits", kMaxPhaseBits);
    move.bits = move_read_bits(move.eighths);
    move.common = all;
    move.line = line_;
    for (int moved = all ? 0 : link; moved <= (all ? last_link : link); ++moved) {
      move.link = moved;
      for (const PhaseMove& other : scenario_.phase_moves)
        if (other.link == move.link && other.train == move.train && other.slot == move.slot)
          fail("phase: repeated for link " + std::to_string(moved) + ", train and slot");
      scenario_.phase_moves.push_back(move);
    }
  } else if (directive == "jitter") {
    arguments(1);
    once(directive);
    scenario_.jitter_ps = static_cast<int>(number(1, "jitter in ps", 0, kMaxJitterPs));
  } else if (directive == "map_write") {
    if (words_.size() != 5 && words_.size() != 6)
      fail("map_write: expected train, frame, logical lane, physical lane and an optional delay in ns");
    MapWrite write;
    write.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    write.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    write.logical = static_cast<int>(number(3, "logical lane", 0, kLanes - 1));
    write.physical = static_cast<int>(number(4, "physical lane", 0, 15));
    if (words_.size() == 6) write.delay_ns = static_cast<int>(number(5, "delay in ns", 0, kMaxWriteDelayNs));
    write.line = line_;
    scenario_.map_writes.push_back(write);
  } else if (directive == "map_sweep") {
    arguments(4);
    MapSweep sweep;
    sweep.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    sweep.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    sweep.logical = static_cast<int>(number(3, "logical lane", 0, kLanes - 1));
    sweep.count = static_cast<int>(number(4, "write count", 1, kMaxSweepWrites));
    sweep.line = line_;
    scenario_.map_sweeps.push_back(sweep);
  } else if (directive == "core_reset_at") {
    if (words_.size() != 5 && words_.size() != 7 && words_.size() != 8)
      fail("core_reset_at: expected train, frame, logical lane, symbol and an optional switch PHYSICAL [ahead]");
    CoreResetAt reset;
    reset.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    reset.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    reset.logical = static_cast<int>(number(3, "logical lane", 0, kLanes - 1));
    reset.symbol = static_cast<int>(number(4, "symbol", 1, 18 + 9 * 64));
    if (words_.size() >= 7) {
      if (words_[5] != "switch") fail("core_reset_at: expected 'switch', not '" + words_[5] + "'");
      reset.switch_to = static_cast<int>(number(6, "physical lane", 0, kLanes));
    }
    if (words_.size() == 8) {
      if (words_[7] != "ahead") fail("core_reset_at: expected 'ahead', not '" + words_[7] + "'");
      reset.ahead = true;
    }
    reset.line = line_;
    for (const CoreResetAt& other : scenario_.core_resets_at)
      if (other.train == reset.train) fail("core_reset_at: repeated for this train");
    scenario_.core_resets_at.push_back(reset);
  } else if (directive == "eye_scan" || directive == "eye_scan_abort") {
    arguments(3);
    EyeScanCommand command;
    command.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    command.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    command.link = static_cast<int>(number(3, "link", 0, last_link));
    command.abort = directive == "eye_scan_abort";
    command.line = line_;
    scenario_.eye_scans.push_back(command);
  } else if (directive == "lane_test" || directive == "lane_error" || directive == "lane_test_sweep") {
    LaneTest test;
    if (directive == "lane_test") {
      arguments(4);
      const std::string& state = words_[4];
      if (state != "on" && state != "off") fail("lane_test: state must be on or off, not '" + state + "'");
      test.kind = state == "on" ? LaneTestKind::on : LaneTestKind::off;
      test.lane = static_cast<int>(number(3, "physical lane", 0, kLanes));
    } else if (directive == "lane_error") {
      arguments(3);
      test.kind = LaneTestKind::error;
      test.lane = static_cast<int>(number(3, "physical lane", 0, kLanes));
    } else {
      arguments(4);
      test.kind = LaneTestKind::sweep;
      test.lane = static_cast<int>(number(3, "logical lane", 0, kLanes - 1));
      test.count = static_cast<int>(number(4, "write count", 1, kMaxSweepWrites));
    }
    test.train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    test.frame = static_cast<int>(number(2, "frame", 0, kMaxFrames - 1));
    test.line = line_;
    scenario_.lane_tests.push_back(test);
  } else if (directive == "expect_spare_parity") {
    if (words_.size() < 2) fail("expect_spare_parity: missing parities");
    once(directive);
    for (std::size_t index = 1; index < words_.size(); ++index) {
      if (words_[index] != "odd" && words_[index] != "even")
        fail("expect_spare_parity: parity must be odd or even, not '" + words_[index] + "'");
      scenario_.spare_parities.push_back(words_[index] == "odd" ? 1 : 0);
    }
  } else if (directive == "expect_trace_lost") {
    arguments(2);
    const int train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    if (!trace_lost_lines_.emplace(train, line_).second) fail("expect_trace_lost: repeated for this train");
    scenario_.trace_lost[train] = static_cast<int>(number(2, "lost events", 0, 0x7FFFFFFF));
  } else if (directive == "pattern_errors") {
    arguments(1);
    once(directive);
    scenario_.pattern_error_ppm = static_cast<int>(number(1, "rate", 0, kMaxPatternPpm));
  } else if (directive == "pattern_error") {
    arguments(3);
    PatternError error;
    error.link = static_cast<int>(number(1, "link", 0, last_link));
    error.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    error.bit = static_cast<long>(number(3, "bit", 0, kTrainingBits - 1));
    error.line = line_;
    for (const PatternError& other : scenario_.pattern_errors)
      if (other.link == error.link && other.train == error.train && other.bit == error.bit)
        fail("pattern_error: repeated for this link, train and bit");
    scenario_.pattern_errors.push_back(error);
  } else if (directive == "bit_offset") {
    arguments(3);
    const int link = static_cast<int>(number(1, "link", 0, last_link));
    const int train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    const int phase = static_cast<int>(number(3, "bit offset", 0, kPhaseCount - 1));
    if (!offset_lines_.emplace(std::make_pair(link, train), line_).second)
      fail("bit_offset: repeated for this link and train");
    scenario_.bit_offset[{link, train}] = phase;
  } else if (directive == "expect_link") {
    arguments(4);
    LinkExpectation expectation;
    expectation.link = static_cast<int>(number(1, "link", 0, last_link));
    expectation.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    expectation.frame = static_cast<int>(number(3, "frame", 0, kMaxFrames - 1));
    const std::string& state = words_[4];
    if (state != "present" && state != "absent" && state != "confirmed")
      fail("expect_link: state must be present, confirmed or absent, not '" + state + "'");
    expectation.present = state != "absent";
    expectation.confirmed = state == "confirmed";
    expectation.line = line_;
    add_expectation(expectation);
  } else if (directive == "expect_relock") {
    arguments(3);
    LinkExpectation expectation;
    expectation.link = static_cast<int>(number(1, "link", 0, last_link));
    expectation.train = static_cast<int>(number(2, "train", 0, kMaxTrains - 1));
    expectation.frame = static_cast<int>(number(3, "frame", 0, kMaxFrames - 1));
    expectation.present = true;
    expectation.relock = true;
    expectation.line = line_;
    add_expectation(expectation);
  } else if (directive == "expect_counts") {
    arguments(4);
    CountExpectation expectation;
    expectation.link = static_cast<int>(number(1, "link", 0, last_link));
    expectation.lock_losses = static_cast<int>(number(2, "lock losses", 0, 0xFFFF));
    expectation.realignments = static_cast<int>(number(3, "realignments", 0, 0xFFFF));
    expectation.start_errors = static_cast<int>(number(4, "start-bit errors", 0, 0xFFFF));
    expectation.line = line_;
    for (const CountExpectation& other : scenario_.count_expectations)
      if (other.link == expectation.link)
        fail("expect_counts: repeated for this link, see line " + std::to_string(other.line));
    scenario_.count_expectations.push_back(expectation);
  } else if (directive == "trace") {
    arguments(1);
    const int train = static_cast<int>(number(1, "train", 0, kMaxTrains - 1));
    if (!trace_lines_.emplace(train, line_).second) fail("trace: repeated for this train");
    scenario_.trace_trains.insert(train);
  } else if (directive == "link_period") {
    // Only the testbench acts on these two, so the model checks their syntax.
    arguments(3);
    once(directive);
    number(1, "train", 0, kMaxTrains - 1);
    number(2, "frame", 0, kMaxFrames - 1);
    number(3, "period in link cycles", 2, 0x7FFFFFFF);
  } else if (directive == "link_reset_sweep") {
    arguments(2);
    once(directive);
    number(1, "train", 0, kMaxTrains - 1);
    number(2, "steps", 1, 64);
  } else if (directive == "expect_drops") {
    arguments(0);
    once(directive);
    scenario_.expect_drops = true;
  } else if (directive == "expect_own_pixels") {
    arguments(0);
    once(directive);
    scenario_.expect_own_pixels = true;
  } else {
    fail("unknown directive '" + directive + "'");
  }
}

Scenario Parser::finish() {
  const auto check_train = [&](int train, int line) {
    if (train >= scenario_.trains)
      fail_at(line, "train " + std::to_string(train) + " beyond the last train " +
                        std::to_string(scenario_.trains - 1));
  };
  const auto check_frame = [&](int frame, int line) {
    if (frame >= scenario_.frames)
      fail_at(line, "frame " + std::to_string(frame) + " beyond the last frame " +
                        std::to_string(scenario_.frames - 1));
  };

  for (const auto& [key, line] : gap_lines_) {
    check_train(key.first, line);
    check_frame(key.second, line);
  }
  for (const auto& [key, line] : pattern_lines_) {
    check_train(std::get<1>(key), line);
    check_frame(std::get<2>(key), line);
  }
  for (const auto& [key, line] : untrained_lines_) check_train(key.second, line);
  for (const DomainReset& reset : scenario_.resets) {
    check_train(reset.train, reset.line);
    check_frame(reset.frame, reset.line);
  }
  for (const auto& [train, line] : trace_lines_) check_train(train, line);
  for (const ClockStop& stop : scenario_.clock_stops) {
    check_train(stop.train, stop.line);
    check_frame(stop.frame, stop.line);
  }
  for (const PatternError& error : scenario_.pattern_errors) check_train(error.train, error.line);
  for (const auto& [key, line] : skew_lines_) {
    check_train(key.second, line);
    const int skew = scenario_.skew[key];
    if (-skew > scenario_.idle_before(key.second, 0))
      fail_at(line, "skew: link is early by more than the idle words before frame 0");
  }

  for (Fault& fault : scenario_.faults) {
    check_train(fault.train, fault.line);
    const long slots = scenario_.train_slots(fault.train);
    if (fault.last < 0) fault.last = slots - 1;
    if (fault.first >= slots || fault.last >= slots) {
      fail_at(fault.line, "fault: slot beyond the end of the train at slot " +
                              std::to_string(slots - 1));
    }
  }
  for (const auto& [key, line] : offset_lines_) check_train(key.second, line);
  for (const LinkExpectation& expectation : scenario_.expectations) {
    check_train(expectation.train, expectation.line);
    check_frame(expectation.frame, expectation.line);
  }
  std::map<int, int> phase_total;
  for (const PhaseMove& move : scenario_.phase_moves) {
    check_train(move.train, move.line);
    const long slots = scenario_.train_slots(move.train);
    if (move.slot >= slots)
      fail_at(move.line, "phase: slot beyond the end of the train at slot " + std::to_string(slots - 1));
    phase_total[move.link] += move.eighths;
    if (phase_total[move.link] > kMaxPhaseTotal * kPhaseSteps)
      fail_at(move.line, "phase: link " + std::to_string(move.link) + " delayed by more than " +
                             std::to_string(kMaxPhaseTotal) + " bits over the run");
  }

  // LANE MAP AND CORE RESETS
  for (const MapWrite& write : scenario_.map_writes) {
    check_train(write.train, write.line);
    check_frame(write.frame, write.line);
  }
  for (const MapSweep& sweep : scenario_.map_sweeps) {
    check_train(sweep.train, sweep.line);
    check_frame(sweep.frame, sweep.line);
  }
  for (const LaneTest& test : scenario_.lane_tests) {
    check_train(test.train, test.line);
    check_frame(test.frame, test.line);
  }
  // A scan may start after the readout, so its frame counts on past the last one
  for (const EyeScanCommand& command : scenario_.eye_scans) check_train(command.train, command.line);
  for (const auto& [train, line] : trace_lost_lines_) check_train(train, line);
  for (const CoreResetAt& reset : scenario_.core_resets_at) {
    check_train(reset.train, reset.line);
    check_frame(reset.frame, reset.line);
    if (reset.symbol > scenario_.lane_frame_symbols())
      fail_at(reset.line, "core_reset_at: symbol " + std::to_string(reset.symbol) + " out of range 1 to " +
                              std::to_string(scenario_.lane_frame_symbols()) + " at matrix " +
                              std::to_string(scenario_.matrix));
  }
  return scenario_;
}

}  // namespace

int move_read_bits(int eighths) { return (eighths + kPhaseSteps / 2) / kPhaseSteps; }

Scenario parse_scenario(std::istream& input, const std::string& name) {
  Parser parser(name);
  std::string text;
  for (int number = 1; std::getline(input, text); ++number) parser.line(text, number);
  return parser.finish();
}

Scenario parse_scenario_text(const std::string& text, const std::string& name) {
  std::istringstream input(text);
  return parse_scenario(input, name);
}

Scenario load_scenario(const std::string& path) {
  std::error_code error;
  std::ifstream input(path);
  if (!input || !std::filesystem::is_regular_file(path, error))
    throw ScenarioError(path + ": cannot open scenario");
  return parse_scenario(input, path);
}

}  // namespace roc
