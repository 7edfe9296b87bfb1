#include <algorithm>
#include <string>
#include <vector>

#include "check.h"
#include "roc/link.h"
#include "roc/pixel.h"
#include "roc/scenario.h"

namespace {

void expect_error(const std::string& text, const std::string& fragment) {
  try {
    roc::parse_scenario_text(text, "case");
    check::fail(__FILE__, __LINE__, "no error for: " + text);
  } catch (const roc::ScenarioError& error) {
    const std::string message = error.what();
    if (message.find(fragment) == std::string::npos)
      check::fail(__FILE__, __LINE__, "message '" + message + "' lacks '" + fragment + "'");
  }
}

}  // namespace

TEST_CASE(scenario_defaults_and_layout) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "# comment line\n"
      "matrix 16   # trailing comment\n"
      "frames 3\n"
      "trains 2\n"
      "seed 0x10\n"
      "lead 12\n"
      "gap 7\n"
      "gap_at 1 0 4\n"
      "gap_at 1 2 0\n"
      "pattern constant 0x5A\n"
      "pattern_at 3 0 1 saturated\n"
      "expect_drops\n");
  CHECK_EQ(scenario.matrix, 16);
  CHECK_EQ(scenario.seed, 16ull);
  CHECK(scenario.expect_drops);
  CHECK_EQ(scenario.frame_slot(0, 2), 12L + 2 * (256 + 7));
  CHECK_EQ(scenario.frame_slot(1, 0), 4L);
  CHECK_EQ(scenario.frame_slot(1, 2), 4L + 256 + 7 + 256);
  CHECK_EQ(scenario.train_slots(0), 12L + 3 * 256 + 14);

  const roc::LinkStream stream(scenario);
  CHECK_EQ(stream.word(0, 0, 11), 0u);
  CHECK_EQ(stream.word(0, 0, 12), 0x25Au);
  CHECK_EQ(stream.word(0, 3, 12 + 263), 0x3FFu);
  CHECK_EQ(stream.word(0, 3, 12 + 263 - 1), 0u);
  CHECK_EQ(stream.word(0, 3, 12 + 2 * 263), 0x25Au);
  CHECK_EQ(stream.word(0, 0, scenario.train_slots(0)), 0u);

  const roc::Scenario defaults = roc::parse_scenario_text("");
  CHECK_EQ(defaults.matrix, 16);
  CHECK_EQ(defaults.frames, 1);
  CHECK_EQ(defaults.trains, 1);
  CHECK_EQ(defaults.lead, 8);
  CHECK_EQ(defaults.gap, 0);
  CHECK(!defaults.expect_drops);
}

TEST_CASE(scenario_faults_and_skew) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 2\n"
      "gap 4\n"
      "pattern saturated\n"
      "fault 1 0 8 9 start_error\n"
      "fault 1 0 9 9 stuck_high\n"
      "fault 2 0 0 end stuck_high\n"
      "fault 3 0 4 10 start_error\n"
      "fault 3 0 12 12 stuck_low\n"
      "skew 4 0 2\n"
      "skew 5 0 -3\n");
  const roc::LinkStream stream(scenario);
  CHECK_EQ(stream.word(0, 1, 8), 0x1FFu);
  CHECK_EQ(stream.word(0, 1, 9), 0x3FFu);
  CHECK_EQ(stream.word(0, 1, 10), 0x3FFu);
  CHECK_EQ(stream.word(0, 2, 0), 0x3FFu);
  CHECK_EQ(stream.word(0, 3, 4), 0u);  // an idle slot stays idle
  CHECK_EQ(stream.word(0, 3, 12), 0u);
  CHECK_EQ(stream.word(0, 4, 9), 0u);
  CHECK_EQ(stream.word(0, 4, 10), 0x3FFu);
  CHECK_EQ(stream.word(0, 5, 4), 0u);
  CHECK_EQ(stream.word(0, 5, 5), 0x3FFu);
  CHECK_EQ(stream.train_slots(0), 8L + 2 * 256 + 4 + 2);
  CHECK_EQ(scenario.faults[2].last, stream.train_slots(0) - 1);
  CHECK_EQ(stream.word(0, 4, stream.train_slots(0) - 1), 0x3FFu);
}

TEST_CASE(scenario_word_fault_and_counts) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 2\n"
      "lead 8\n"
      "gap 4\n"
      "pattern saturated\n"
      "fault 1 0 3 3 word 0x010\n"
      "fault 2 0 8 9 word 0x001\n"
      "fault 3 0 264 267 word 1023\n"
      "fault 4 0 10 10 stuck_low\n"
      "fault 4 0 10 10 word 0x0C0\n"
      "expect_counts 1 0 0 1\n"
      "expect_counts 2 1 2 0x10\n");
  const roc::LinkStream stream(scenario);
  CHECK_EQ(stream.word(0, 1, 2), 0u);
  CHECK_EQ(stream.word(0, 1, 3), 0x010u);  // in the lead
  CHECK_EQ(stream.word(0, 1, 4), 0u);
  CHECK_EQ(stream.word(0, 2, 8), 0x001u);  // over pixels
  CHECK_EQ(stream.word(0, 2, 9), 0x001u);
  CHECK_EQ(stream.word(0, 2, 10), 0x3FFu);
  CHECK_EQ(stream.word(0, 3, 266), 0x3FFu);  // in the gap
  CHECK_EQ(stream.word(0, 4, 10), 0x0C0u);   // the later line wins
  CHECK_EQ(stream.word_at(0, 1, 3, 0), 0x010u);
  CHECK_EQ(scenario.count_expectations.size(), std::size_t{2});
  CHECK_EQ(scenario.count_expectations[1].link, 2);
  CHECK_EQ(scenario.count_expectations[1].lock_losses, 1);
  CHECK_EQ(scenario.count_expectations[1].realignments, 2);
  CHECK_EQ(scenario.count_expectations[1].start_errors, 16);

  expect_error("fault 1 0 3 9 word 0x400\n", "fault: word 0x400 out of range 0 to 1023");
  expect_error("fault 1 0 3 9 word -1\n", "fault: word -1 out of range 0 to 1023");
  expect_error("fault 1 0 3 9 word 0x01g\n", "fault: bad number '0x01g' for word");
  expect_error("fault 1 0 3 9 word\n", "fault: missing arguments, expected 6");
  expect_error("fault 1 0 3 9 word 1 2\n", "fault: unexpected argument '2'");
  expect_error("fault 1 0 3 9 stuck_low 1\n", "fault: unexpected argument '1'");
  expect_error("expect_counts 16 0 0 0\n", "expect_counts: link 16 out of range 0 to 15");
  expect_error("expect_counts 3 0 0 65536\n", "start-bit errors 65536 out of range 0 to 65535");
  expect_error("expect_counts 3 0 0\n", "expect_counts: missing arguments, expected 4");
  expect_error("expect_counts 3 0 0 1\nexpect_counts 3 1 0 4\n", "case:2: expect_counts: repeated for this link");
}

TEST_CASE(scenario_errors) {
  expect_error("matrix 16\nbogus 3\n", "case:2: unknown directive 'bogus'");
  expect_error("frames 1x\n", "case:1: frames: bad number '1x'");
  expect_error("frames 641\n", "frame count 641 out of range 1 to 640");
  expect_error("frames\n", "missing arguments");
  expect_error("frames 2 3\n", "unexpected argument '3'");
  expect_error("matrix 32\n", "side must be 16 or 64");
  expect_error("fault 16 0 0 1 stuck_low\n", "link 16 out of range 0 to 15");
  expect_error("fault 1 0 9 3 stuck_low\n", "last slot before first slot");
  expect_error("fault 1 0 3 9 stuck_sideways\n", "unknown kind 'stuck_sideways'");
  expect_error("frames 1\nfault 1 0 0 264 stuck_low\n", "case:2: fault: slot beyond the end");
  expect_error("trains 2\nuntrained 3 2\n", "case:2: train 2 beyond the last train 1");
  expect_error("frames 2\ngap_at 0 2 5\n", "case:2: frame 2 beyond the last frame 1");
  expect_error("gap 1281\n", "out of range 0 to 1280");
  expect_error("seed -1\n", "bad number '-1'");
  expect_error("seed 0x\n", "bad number '0x'");
  expect_error("pattern constant 512\n", "value 512 out of range");
  expect_error("pattern striped\n", "unknown pattern 'striped'");
  expect_error("lead 4\nlead 5\n", "case:2: lead: repeated directive");
  expect_error("skew 2 0 -9\n", "early by more than the idle words");
  expect_error("skew 2 0 40\n", "out of range -31 to 31");
  expect_error("pattern_at 1 0 0 random\npattern_at 1 0 0 saturated\n", "repeated");
  expect_error("expect_drops now\n", "unexpected argument");
}

TEST_CASE(scenario_resets_and_trace) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 5\ntrains 2\nreset lane 0 2\nreset core 1 0x3\nreset link 1 4 20\ntrace 1\n");
  CHECK_EQ(scenario.resets.size(), std::size_t{3});
  CHECK(scenario.resets[0].domain == roc::ResetDomain::lane);
  CHECK_EQ(scenario.resets[0].train, 0);
  CHECK_EQ(scenario.resets[0].frame, 2);
  CHECK(scenario.resets[1].domain == roc::ResetDomain::core);
  CHECK_EQ(scenario.resets[1].frame, 3);
  CHECK(scenario.resets[2].domain == roc::ResetDomain::link);
  CHECK_EQ(scenario.resets[2].line, 5);
  CHECK_EQ(scenario.resets[0].hold_us, 4);
  CHECK_EQ(scenario.resets[2].hold_us, 20);
  CHECK(scenario.trace_trains.count(1) == 1);
  CHECK(roc::parse_scenario_text("frames 2\n").resets.empty());

  expect_error("reset hosts 0 0\n", "case:1: reset: unknown domain 'hosts'");
  expect_error("reset host 0 0 4\n", "case:1: reset: host domain takes no hold time");
  expect_error("reset host 0\n", "reset: missing arguments");
  expect_error("frames 2\nreset host 0 1\nreset lane 0 1\n", "case:3: reset: repeated");
  expect_error("reset lane 0\n", "reset: missing arguments");
  expect_error("reset lane 0 0 0\n", "hold 0 out of range");
  expect_error("reset lane 0 0 4 5\n", "reset: unexpected argument '5'");
  expect_error("frames 2\nreset core 0 2\n", "case:2: frame 2 beyond the last frame 1");
  expect_error("reset link 1 0\n", "case:1: train 1 beyond the last train 0");
  expect_error("frames 3\nreset lane 0 1\nreset core 0 1\n", "case:3: reset: repeated");
  expect_error("trace 0\ntrace 0\n", "trace: repeated");
}

TEST_CASE(scenario_host_and_usb_clock) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 4\ntrains 2\nreset host 1 2\nusb_clock_stop 0 3 25\nusb_clock_stop 1 2 1\n"
      "usb_clock_stop 1 3 0.44 reply\nusb_clock_stop 1 1 0.8\n");
  CHECK_EQ(scenario.resets.size(), std::size_t{1});
  CHECK(scenario.resets[0].domain == roc::ResetDomain::host);
  CHECK_EQ(scenario.resets[0].train, 1);
  CHECK_EQ(scenario.resets[0].frame, 2);
  CHECK_EQ(scenario.clock_stops.size(), std::size_t{4});
  CHECK_EQ(scenario.clock_stops[0].frame, 3);
  CHECK_EQ(scenario.clock_stops[0].ns, 25000);
  CHECK(!scenario.clock_stops[0].reply);
  CHECK_EQ(scenario.clock_stops[2].ns, 440);
  CHECK(scenario.clock_stops[2].reply);
  CHECK_EQ(scenario.clock_stops[3].ns, 800);
  CHECK_EQ(scenario.clock_stops[1].line, 5);

  expect_error("usb_clock_stop 0 0\n", "usb_clock_stop: missing arguments");
  expect_error("usb_clock_stop 0 0 0\n", "stop time 0 out of range 0.001 to 10000 us");
  expect_error("usb_clock_stop 0 0 0.0001\n", "bad time '0.0001'");
  expect_error("usb_clock_stop 0 0 1.\n", "bad time '1.'");
  expect_error("usb_clock_stop 0 0 1 late\n", "unexpected argument 'late'");
  expect_error("frames 2\nusb_clock_stop 0 2 5\n", "case:2: frame 2 beyond the last frame 1");
  expect_error("usb_clock_stop 1 0 5\n", "case:1: train 1 beyond the last train 0");
  expect_error("usb_clock_stop 0 0 5\nusb_clock_stop 0 0 6\n", "case:2: usb_clock_stop: repeated");
  expect_error("usb_clock_stop 0 0 5 1\n", "unexpected argument '1'");
}

TEST_CASE(scenario_phase_and_pattern_errors) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 2\ntrains 2\nphase 3 1 100 7\nphase 3 1 300 1\npattern_errors 1000\n"
      "pattern_error 5 0 1234\npattern_error 5 1 0x10\n");
  CHECK_EQ(scenario.phase_moves.size(), std::size_t{2});
  CHECK_EQ(scenario.phase_moves[0].link, 3);
  CHECK_EQ(scenario.phase_moves[0].train, 1);
  CHECK_EQ(scenario.phase_moves[0].slot, 100L);
  CHECK_EQ(scenario.phase_moves[0].bits, 7);
  CHECK_EQ(scenario.phase_moves[0].eighths, 56);
  CHECK_EQ(scenario.phase_moves[1].line, 4);
  CHECK(scenario.integer_moves());
  CHECK_EQ(scenario.pattern_error_ppm, 1000);
  CHECK_EQ(scenario.pattern_errors.size(), std::size_t{2});
  CHECK_EQ(scenario.pattern_errors[0].bit, 1234L);
  CHECK_EQ(scenario.pattern_errors[1].bit, 16L);
  CHECK_EQ(roc::parse_scenario_text("").pattern_error_ppm, 0);

  expect_error("phase 3 0 10\n", "phase: missing arguments");
  expect_error("phase 3 0 10 10.125\n", "bits 10.125 out of range 0 to 10");
  expect_error("phase 3 0 10 11\n", "bits 11 out of range 0 to 10");
  expect_error("phase 3 0 10 0.1\n", "bits 0.1 is not a whole number of eighths");
  expect_error("phase 3 0 10 -1\n", "phase: bad number '-1' for bits");
  expect_error("phase 3 0 10 1.\n", "phase: bad number '1.' for bits");
  expect_error("phase 3 0 10 .5\n", "phase: bad number '.5' for bits");
  expect_error("phase 3 0 10 0x2\n", "phase: bad number '0x2' for bits");
  expect_error("phase 16 0 10 1\n", "link 16 out of range 0 to 15");
  expect_error("phase 3 0 264 1\n", "case:1: phase: slot beyond the end of the train");
  expect_error("phase 3 1 10 1\n", "case:1: train 1 beyond the last train 0");
  expect_error("phase 3 0 10 1\nphase 3 0 10 2\n", "case:2: phase: repeated");
  expect_error("pattern_errors 1000001\n", "rate 1000001 out of range 0 to 1000000");
  expect_error("pattern_errors 5\npattern_errors 6\n", "case:2: pattern_errors: repeated directive");
  expect_error("pattern_errors\n", "pattern_errors: missing arguments");
  expect_error("pattern_error 3 0\n", "pattern_error: missing arguments");
  expect_error("pattern_error 3 0 175000\n", "bit 175000 out of range 0 to 174999");
  expect_error("pattern_error 3 2 5\n", "case:1: train 2 beyond the last train 0");
  expect_error("pattern_error 3 0 5\npattern_error 3 0 5\n", "case:2: pattern_error: repeated");

  std::string far;
  for (int move = 0; move < 12; ++move) far += "phase 2 0 " + std::to_string(10 + move) + " 9\n";
  expect_error(far, "case:12: phase: link 2 delayed by more than 100 bits");
}

TEST_CASE(scenario_phase_eighths_and_jitter) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 2\nphase 3 0 100 5.5\nphase 4 0 100 0.375\nphase 5 0 100 10\nphase 6 0 100 0\n"
      "phase all 0 200 6.5\njitter 250\n");
  CHECK_EQ(scenario.phase_moves.size(), std::size_t{4 + 16});
  CHECK_EQ(scenario.phase_moves[0].eighths, 44);
  CHECK_EQ(scenario.phase_moves[0].bits, 6);
  CHECK_EQ(scenario.phase_moves[1].eighths, 3);
  CHECK_EQ(scenario.phase_moves[1].bits, 0);
  CHECK_EQ(scenario.phase_moves[2].bits, 10);
  CHECK_EQ(scenario.phase_moves[3].eighths, 0);
  for (int link = 0; link < 16; ++link) {
    const roc::PhaseMove& move = scenario.phase_moves[4 + link];
    CHECK_EQ(move.link, link);
    CHECK_EQ(move.slot, 200L);
    CHECK_EQ(move.eighths, 52);
    CHECK(move.common);
    CHECK_EQ(move.line, 6);
  }
  CHECK_EQ(scenario.jitter_ps, 250);
  CHECK(!scenario.integer_moves());
  CHECK(!roc::parse_scenario_text("jitter 1\n").integer_moves());
  CHECK(roc::parse_scenario_text("jitter 0\nphase 1 0 5 3\n").integer_moves());
  CHECK(!roc::parse_scenario_text("phase 1 0 5 3.25\n").integer_moves());

  expect_error("phase 3 0 100 1\nphase all 0 100 2\n", "case:2: phase: repeated for link 3");
  expect_error("phase all 0 10\n", "phase: missing arguments");
  expect_error("jitter 1429\n", "jitter in ps 1429 out of range 0 to 1428");
  expect_error("jitter 5\njitter 6\n", "case:2: jitter: repeated directive");
  expect_error("jitter\n", "jitter: missing arguments");

  std::string far;
  for (int move = 0; move < 10; ++move) far += "phase all 0 " + std::to_string(10 + move) + " 10\n";
  far += "phase 7 0 30 0.125\n";
  expect_error(far, "case:11: phase: link 7 delayed by more than 100 bits");
}

TEST_CASE(scenario_frame_period) {
  CHECK_EQ(roc::parse_scenario_text("frames 2\n").frame_period, 0);
  CHECK_EQ(roc::parse_scenario_text("frame_period 4096\n").frame_period, 4096);
  CHECK_EQ(roc::parse_scenario_text("frame_period 0xFFFF\n").frame_period, 0xFFFF);
  CHECK_EQ(roc::parse_scenario_text("frame_period 0\n").frame_period, 0);
  expect_error("frame_period 65536\n", "period in slots 65536 out of range 0 to 65535");
  expect_error("frame_period -1\n", "out of range 0 to 65535");
  expect_error("frame_period 296\nframe_period 296\n", "case:2: frame_period: repeated directive");
  expect_error("frame_period\n", "frame_period: missing arguments");
  expect_error("frame_period 296 4\n", "frame_period: unexpected argument '4'");
}

TEST_CASE(scenario_lane_map_and_core_resets) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 3\ntrains 2\nmap_write 1 2 3 12\nmap_write 0 0 3 15 250\nmap_sweep 1 1 5 40\n"
      "core_reset_at 0 1 4 162\ncore_reset_at 1 2 0 1 switch 12\nexpect_relock 3 1 2\n");
  CHECK_EQ(scenario.map_writes.size(), std::size_t{2});
  CHECK_EQ(scenario.map_writes[0].train, 1);
  CHECK_EQ(scenario.map_writes[0].frame, 2);
  CHECK_EQ(scenario.map_writes[0].logical, 3);
  CHECK_EQ(scenario.map_writes[0].physical, 12);
  CHECK_EQ(scenario.map_writes[0].delay_ns, 0);
  CHECK_EQ(scenario.map_writes[1].physical, 15);
  CHECK_EQ(scenario.map_writes[1].delay_ns, 250);
  CHECK_EQ(scenario.map_sweeps.size(), std::size_t{1});
  CHECK_EQ(scenario.map_sweeps[0].logical, 5);
  CHECK_EQ(scenario.map_sweeps[0].count, 40);
  CHECK_EQ(scenario.core_resets_at.size(), std::size_t{2});
  CHECK_EQ(scenario.core_resets_at[0].symbol, 162);
  CHECK_EQ(scenario.core_resets_at[0].switch_to, -1);
  CHECK_EQ(scenario.core_resets_at[1].logical, 0);
  CHECK_EQ(scenario.core_resets_at[1].switch_to, 12);
  CHECK_EQ(scenario.lane_frame_symbols(), 162);
  CHECK_EQ(scenario.expectations.size(), std::size_t{1});
  CHECK(scenario.expectations[0].relock);
  CHECK(scenario.expectations[0].present);
  CHECK_EQ(roc::parse_scenario_text("matrix 64\ncore_reset_at 0 0 0 594\n").core_resets_at[0].symbol, 594);

  const roc::Scenario scans = roc::parse_scenario_text("frames 3\ntrains 2\neye_scan 1 2 7\neye_scan_abort 1 2 7\n");
  CHECK_EQ(scans.eye_scans.size(), std::size_t{2});
  CHECK_EQ(scans.eye_scans[0].train, 1);
  CHECK_EQ(scans.eye_scans[0].frame, 2);
  CHECK_EQ(scans.eye_scans[0].link, 7);
  CHECK(!scans.eye_scans[0].abort);
  CHECK(scans.eye_scans[1].abort);
  CHECK_EQ(scans.eye_scans[1].line, 4);
  expect_error("eye_scan 0 0 16\n", "eye_scan: link 16 out of range 0 to 15");
  expect_error("eye_scan 0 0\n", "eye_scan: missing arguments, expected 3");
  expect_error("eye_scan_abort 1 0 3\n", "case:1: train 1 beyond the last train 0");
  CHECK_EQ(roc::parse_scenario_text("frames 5\neye_scan 0 39 3\n").eye_scans[0].frame, 39);

  expect_error("map_write 0 0 12 3\n", "map_write: logical lane 12 out of range 0 to 11");
  expect_error("map_write 0 0 3 16\n", "map_write: physical lane 16 out of range 0 to 15");
  expect_error("map_write 0 0 3 12 -1\n", "delay in ns -1 out of range");
  expect_error("map_write 0 0 3\n", "map_write: expected train, frame, logical lane, physical lane");
  expect_error("map_write 0 0 3 12 5 6\n", "map_write: expected");
  expect_error("map_write 0 1 3 12\n", "case:1: frame 1 beyond the last frame 0");
  expect_error("map_write 1 0 3 12\n", "case:1: train 1 beyond the last train 0");
  expect_error("map_sweep 0 0 3 0\n", "map_sweep: write count 0 out of range 1 to 4096");
  expect_error("map_sweep 0 0 3\n", "map_sweep: missing arguments");
  expect_error("frames 2\nmap_sweep 0 2 3 5\n", "case:2: frame 2 beyond the last frame 1");
  expect_error("core_reset_at 0 0 3 163\n", "case:1: core_reset_at: symbol 163 out of range 1 to 162 at matrix 16");
  expect_error("core_reset_at 0 0 3 0\n", "core_reset_at: symbol 0 out of range");
  expect_error("core_reset_at 0 0 3 5 switch 13\n", "core_reset_at: physical lane 13 out of range 0 to 12");
  expect_error("core_reset_at 0 0 3 5 swap 12\n", "core_reset_at: expected 'switch', not 'swap'");
  expect_error("core_reset_at 0 0 3 5 switch\n", "core_reset_at: expected train, frame, logical lane, symbol");
  expect_error("core_reset_at 0 0 3 5\ncore_reset_at 0 0 4 6\n", "case:2: core_reset_at: repeated for this train");
  expect_error("trains 2\ncore_reset_at 2 0 3 5\n", "case:2: train 2 beyond the last train 1");
  expect_error("expect_relock 3 0 0 present\n", "expect_relock: unexpected argument 'present'");
  expect_error("expect_relock 3 0 1\n", "case:1: frame 1 beyond the last frame 0");
  expect_error("expect_link 3 0 0 present\nexpect_relock 3 0 0\n", "case:2: expect_relock: repeated for this link and train");
}

TEST_CASE(scenario_bit_offset_and_expectations) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 3\ntrains 2\nbit_offset 4 1 9\nexpect_link 4 1 2 present\nexpect_link 5 0 0 absent\n");
  CHECK_EQ(scenario.trained_phase(1, 4), 9);
  CHECK_EQ(scenario.trained_phase(0, 4), -1);
  CHECK_EQ(scenario.expectations.size(), std::size_t{2});
  CHECK(scenario.expectations[0].present);
  CHECK_EQ(scenario.expectations[0].frame, 2);
  CHECK(!scenario.expectations[1].present);

  expect_error("bit_offset 4 0 10\n", "bit offset 10 out of range 0 to 9");
  expect_error("bit_offset 4 0 1\nbit_offset 4 0 2\n", "case:2: bit_offset: repeated");
  expect_error("bit_offset 4 1 1\n", "case:1: train 1 beyond the last train 0");
  expect_error("expect_link 4 0 0 gone\n", "state must be present, confirmed or absent, not 'gone'");
  expect_error("expect_link 4 0 1 present\n", "case:1: frame 1 beyond the last frame 0");
  expect_error("expect_link 4 0 0 present\nexpect_link 4 0 0 absent\n", "case:2: expect_link: repeated");
  expect_error("frames 4\nexpect_link 4 0 2 absent\nexpect_link 4 0 1 present\n",
               "case:3: expect_link: repeated for this link and train from frame 1 or later, see line 2");

  // Later lines of a link take over from their frame
  const roc::Scenario ranges = roc::parse_scenario_text(
      "frames 8\nexpect_link 4 0 0 present\nexpect_link 5 0 1 absent\nexpect_link 4 0 2 absent\n"
      "expect_link 4 0 3 confirmed\n");
  CHECK_EQ(ranges.expectations.size(), std::size_t{4});
  CHECK_EQ(ranges.expectations[0].last, 1);
  CHECK_EQ(ranges.expectations[1].last, -1);
  CHECK_EQ(ranges.expectations[2].last, 2);
  CHECK(!ranges.expectations[2].present);
  CHECK_EQ(ranges.expectations[3].last, -1);
  CHECK(ranges.expectations[3].present);
  CHECK(ranges.expectations[3].confirmed);
  CHECK(!ranges.expectations[0].confirmed);
  expect_error("expect_link 4 0 present\n", "expect_link: missing arguments");
}

TEST_CASE(scenario_pattern_error_draws) {
  const std::string text = "trains 2\nseed 7\npattern_errors 1000\npattern_error 3 0 12\n";
  const roc::Scenario scenario = roc::parse_scenario_text(text);
  const roc::LinkStream stream(scenario);
  const std::vector<long> errors = stream.pattern_errors(0, 3);
  CHECK(errors.size() > 120 && errors.size() < 230);  // 175 expected
  CHECK(std::is_sorted(errors.begin(), errors.end()));
  CHECK(std::find(errors.begin(), errors.end(), 12L) != errors.end());
  CHECK(errors.back() < roc::kTrainingBits);
  CHECK(stream.pattern_errors(1, 3) != errors);
  CHECK(stream.pattern_errors(0, 4) != stream.pattern_errors(0, 5));

  // the same seed gives the same bits
  const roc::Scenario again = roc::parse_scenario_text(text);
  CHECK(roc::LinkStream(again).pattern_errors(0, 3) == errors);
  const roc::Scenario single = roc::parse_scenario_text("pattern_error 3 0 12\npattern_error 3 0 5\n");
  CHECK(roc::LinkStream(single).pattern_errors(0, 3) == std::vector<long>({5, 12}));
  CHECK(roc::LinkStream(single).pattern_errors(0, 2).empty());
}

TEST_CASE(scenario_file_errors) {
  CHECK_THROWS(roc::load_scenario(std::string(ROC_CASES_DIR) + "/no_such_case.scn"),
               roc::ScenarioError, "cannot open");
  const roc::Scenario scenario = roc::load_scenario(std::string(ROC_CASES_DIR) + "/model_basic.scn");
  CHECK_EQ(scenario.trains, 2);
}

// Directives that only the testbench acts on
TEST_CASE(scenario_testbench_directives) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      "frames 3\ntrains 2\nlane_test 0 1 12 on\nlane_error 0 2 12\nlane_test 1 0 3 off\nlane_test_sweep 1 2 3 40\n"
      "expect_spare_parity odd even odd\nexpect_trace_lost 1 7\nusb_clock_stop 0 1 2 reply 3 phase 12\n"
      "usb_clock_stop 0 2 2 phase 39\ncore_reset_at 1 1 4 100 switch 12 ahead\n");
  CHECK_EQ(scenario.lane_tests.size(), std::size_t{4});
  CHECK_EQ(scenario.lane_tests[0].kind, roc::LaneTestKind::on);
  CHECK_EQ(scenario.lane_tests[0].lane, 12);
  CHECK_EQ(scenario.lane_tests[1].kind, roc::LaneTestKind::error);
  CHECK_EQ(scenario.lane_tests[1].frame, 2);
  CHECK_EQ(scenario.lane_tests[2].kind, roc::LaneTestKind::off);
  CHECK_EQ(scenario.lane_tests[2].train, 1);
  CHECK_EQ(scenario.lane_tests[3].kind, roc::LaneTestKind::sweep);
  CHECK_EQ(scenario.lane_tests[3].count, 40);
  CHECK(scenario.spare_parities == std::vector<int>({1, 0, 1}));
  CHECK_EQ(scenario.trace_lost.at(1), 7);
  CHECK_EQ(scenario.clock_stops.size(), std::size_t{2});
  CHECK(scenario.clock_stops[0].reply);
  CHECK_EQ(scenario.clock_stops[0].reply_byte, 3);
  CHECK_EQ(scenario.clock_stops[0].phase_ns, 12);
  CHECK(!scenario.clock_stops[1].reply);
  CHECK_EQ(scenario.clock_stops[1].phase_ns, 39);
  CHECK(scenario.core_resets_at[0].ahead);
  CHECK_EQ(scenario.core_resets_at[0].switch_to, 12);

  expect_error("lane_test 0 0 3 maybe\n", "lane_test: state must be on or off, not 'maybe'");
  expect_error("lane_test 0 0 13 on\n", "lane_test: physical lane 13 out of range 0 to 12");
  expect_error("lane_test_sweep 0 0 12 4\n", "lane_test_sweep: logical lane 12 out of range 0 to 11");
  expect_error("expect_spare_parity\n", "expect_spare_parity: missing parities");
  expect_error("expect_spare_parity odd 1\n", "parity must be odd or even, not '1'");
  expect_error("expect_trace_lost 0 1\nexpect_trace_lost 0 2\n", "case:2: expect_trace_lost: repeated for this train");
  expect_error("usb_clock_stop 0 0 2 phase 40\n", "phase in ns 40 out of range 0 to 39");
  expect_error("usb_clock_stop 0 0 2 reply 65\n", "reply byte 65 out of range 1 to 64");
  expect_error("core_reset_at 0 0 3 5 switch 12 early\n", "core_reset_at: expected 'ahead', not 'early'");
}
