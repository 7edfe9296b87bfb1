#include <algorithm>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "check.h"
#include "roc/aligner.h"
#include "roc/model.h"
#include "roc/pixel.h"

namespace {

std::unique_ptr<roc::Model> load_case(const char* name) {
  return roc::Model::load(std::string(ROC_CASES_DIR) + "/" + name);
}

roc::SlotKinds kinds_of(int pixels, int idles) {
  roc::SlotKinds kinds;
  for (int link = 0; link < roc::kLinks; ++link) {
    kinds[link] = link < pixels ? roc::SlotKind::pixel
                                : (link < pixels + idles ? roc::SlotKind::idle : roc::SlotKind::lost);
  }
  return kinds;
}

// Frame 0 ends at slot 255 with the given kinds in its last slot
roc::FrameAligner after_one_frame(int frames, const roc::SlotKinds& last) {
  roc::FrameAligner aligner(16, frames);
  for (long slot = 0; slot < 255; ++slot) aligner.step(slot, kinds_of(16, 0));
  aligner.step(255, last);
  return aligner;
}

}  // namespace

TEST_CASE(aligner_rising_start) {
  struct Case {
    int pixels;
    int idles;
    bool starts;
  };
  const std::vector<Case> cases = {
      {0, 0, false}, {0, 16, false}, {1, 15, false}, {2, 14, false}, {3, 13, true}, {8, 8, true},
      {9, 7, true},  {1, 0, true},   {1, 1, false},  {2, 0, true},   {2, 1, false}, {16, 0, true},
  };
  for (const Case& entry : cases) {
    roc::FrameAligner aligner(16, 1);
    aligner.step(0, kinds_of(entry.pixels, entry.idles));
    CHECK_EQ(aligner.in_frame(), entry.starts);
  }

  // A link that was already high does not rise
  roc::FrameAligner aligner(16, 1);
  aligner.step(0, kinds_of(2, 14));
  aligner.step(1, kinds_of(4, 12));
  CHECK(!aligner.in_frame());
  aligner.step(2, kinds_of(7, 9));
  CHECK(aligner.in_frame());
}

TEST_CASE(aligner_start_after_frame_end) {
  struct Case {
    int pixels;
    int idles;
    bool starts;
  };
  const std::vector<Case> cases = {
      {0, 0, true}, {8, 8, true}, {7, 9, false}, {0, 1, false}, {1, 1, true}, {0, 16, false},
  };
  for (const Case& entry : cases) {
    roc::FrameAligner aligner = after_one_frame(2, kinds_of(16, 0));
    CHECK(!aligner.in_frame());
    aligner.step(256, kinds_of(entry.pixels, entry.idles));
    CHECK_EQ(aligner.in_frame(), entry.starts);
  }

  // Only links 0 to 3 were high at the end, so the 12 idle ones do not count
  roc::FrameAligner aligner = after_one_frame(2, kinds_of(4, 12));
  CHECK_EQ(aligner.eligible(), 0x000F);
  aligner.step(256, kinds_of(4, 12));
  CHECK(aligner.in_frame());

  // Links that were not high at the end cannot start the next frame by rising
  aligner = after_one_frame(2, kinds_of(4, 12));
  aligner.step(256, kinds_of(0, 16));
  roc::SlotKinds others = kinds_of(0, 16);
  for (int link = 4; link < roc::kLinks; ++link) others[link] = roc::SlotKind::pixel;
  aligner.step(257, others);
  CHECK(!aligner.in_frame());
  aligner.step(258, kinds_of(16, 0));
  CHECK(aligner.in_frame());

  // No link high at the end, so all 16 count again
  aligner = after_one_frame(2, kinds_of(0, 16));
  CHECK_EQ(aligner.eligible(), 0xFFFF);
}

TEST_CASE(aligner_presence_needs_idle_after) {
  roc::SlotKinds late = kinds_of(0, 16);
  late[6] = roc::SlotKind::pixel;

  // Link 6 still high after the end, and no frame starts there
  roc::FrameAligner aligner = after_one_frame(2, kinds_of(16, 0));
  CHECK(aligner.records().empty());
  aligner.step(256, late);
  CHECK_EQ(aligner.records().size(), std::size_t{1});
  CHECK_EQ(aligner.records()[0].present, 0xFFBF);

  // The last frame of the train skips the check
  roc::FrameAligner last = after_one_frame(1, kinds_of(16, 0));
  CHECK_EQ(last.records().size(), std::size_t{1});
  CHECK(last.finished());
  CHECK_EQ(last.records()[0].present, 0xFFFF);
}

TEST_CASE(aligner_counts_slots_and_ignores_after_last_frame) {
  roc::FrameAligner aligner(16, 2);
  const roc::SlotKinds all = kinds_of(16, 0);
  for (long slot = 0; slot < 1000; ++slot) aligner.step(slot, all);

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{2});
  CHECK_EQ(records[0].start, 0L);
  CHECK_EQ(records[1].start, 256L);
  CHECK_EQ(records[0].present, 0xFFFF);
  CHECK(aligner.finished());

  aligner.step(1000, kinds_of(0, 16));
  aligner.step(1001, all);
  CHECK(!aligner.in_frame());
  CHECK_EQ(aligner.records().size(), std::size_t{2});
}

TEST_CASE(aligner_presence_needs_idle_before) {
  roc::FrameAligner aligner(16, 2);
  aligner.step(0, kinds_of(1, 15));  // link 0 early
  CHECK(!aligner.in_frame());
  aligner.step(1, kinds_of(16, 0));
  for (long slot = 2; slot < 257; ++slot) aligner.step(slot, kinds_of(16, 0));
  aligner.step(257, kinds_of(16, 0));  // back to back, no check
  for (long slot = 258; slot < 513; ++slot) aligner.step(slot, kinds_of(16, 0));

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{2});
  CHECK_EQ(records[0].start, 1L);
  CHECK_EQ(records[0].present, 0xFFFE);
  CHECK_EQ(records[1].start, 257L);
  CHECK_EQ(records[1].present, 0xFFFF);
}

TEST_CASE(aligner_all_present) {
  const auto model = load_case("model_basic.scn");
  for (int train = 0; train < 2; ++train) {
    const auto& frames = model->frames(train);
    CHECK_EQ(frames.size(), std::size_t{4});
    for (const auto& record : frames) CHECK_EQ(record.present, 0xFFFF);
  }
  CHECK_EQ(model->frames(0)[3].start, 8L + 3 * (256 + 5));
  CHECK_EQ(model->frames(1)[2].start, 8L + 2 * 256 + 5);
}

// A stuck-high link cannot start a frame, and the IDLE checks keep it out from the frame where it sticks
TEST_CASE(aligner_stuck_high_link) {
  const auto model = load_case("model_stuck_high.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{14});
  for (int frame = 0; frame < 14; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 356);
    CHECK_EQ(frames[frame].present, frame < 10 ? 0xFFFF : 0xFFDF);
  }

  const auto row9 = model->image_row(0, 9, 4);
  CHECK_EQ(static_cast<unsigned>(row9[86]), roc::pixel_value(7, 0, 9, 5, 100));
  for (int frame = 10; frame < 12; ++frame) {
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, frame, 3)[86]), 0u);
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, frame, 4)[86]), 0u);
  }

  const auto row11 = model->image_row(0, 11, 4);
  CHECK_EQ(static_cast<unsigned>(row11[70]), roc::pixel_value(7, 0, 11, 4, 6 * 16 + 4));
}

TEST_CASE(aligner_common_dropout) {
  const auto model = load_case("model_dropout.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{14});
  for (int frame = 0; frame < 14; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 256);
    CHECK_EQ(frames[frame].present, frame == 10 ? 0x0000 : 0xFFFF);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 11, 0)[0]), roc::pixel_value(11, 0, 11, 0, 0));
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 10, 0)[0]), 0u);
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 13, 31)[127]), roc::pixel_value(11, 0, 13, 15, 0));
}

// Start-bit errors over the first four words of frame 2. The first follows the gap and shows a
// rise later in the slot, which is only noted. The links lose lock at the fourth error, relock by
// prediction at their own phase and are back for frame 3.
TEST_CASE(aligner_start_with_lost_links) {
  const auto model = load_case("model_lost_start.scn");
  const std::vector<unsigned> masks = {0xFFC0, 0xFE00};
  for (int train = 0; train < 2; ++train) {
    const auto& frames = model->frames(train);
    CHECK_EQ(frames.size(), std::size_t{4});
    for (int frame = 0; frame < 4; ++frame) {
      CHECK_EQ(frames[frame].start, 8L + frame * 276);
      CHECK_EQ(static_cast<unsigned>(frames[frame].present), frame == 2 ? masks[train] : 0xFFFFu);
    }
  }

  roc::BridgeCursor cursor(*model);
  CHECK_EQ(cursor.entry(0, 3, 563).event, roc::LinkEvent::lock_lost);
  CHECK_EQ(cursor.entry(0, 3, 567).event, roc::LinkEvent::locked);
  CHECK_EQ(model->read_offset(0, 3, 600), 0);
  for (long slot = 540; slot < 800; ++slot) CHECK(cursor.entry(0, 3, slot).event != roc::LinkEvent::realigned);
}

// The late or early link does not rise at the start of frame 0, so it is absent and unconfirmed.
// Frame 1 finds its rise one slot away and takes it from then on.
TEST_CASE(aligner_late_and_early_link) {
  const auto model = load_case("model_skew.scn");
  for (int train = 0; train < 2; ++train) {
    const auto& frames = model->frames(train);
    CHECK_EQ(frames.size(), std::size_t{4});
    for (int frame = 0; frame < 4; ++frame) {
      CHECK_EQ(frames[frame].start, 8L + frame * 259);
      CHECK_EQ(frames[frame].present, frame == 0 ? 0xFF7F : 0xFFFF);
      CHECK_EQ(frames[frame].select[7], frame == 0 ? 0 : (train == 0 ? 1 : -1));
      CHECK_EQ(frames[frame].unconfirmed, 0);
    }
    CHECK_EQ(static_cast<unsigned>(model->image_row(train, 3, 0)[7 * 16]),
             roc::pixel_value(5, static_cast<unsigned>(train), 3, 7, 0));
  }
}

// Without gaps the late link shows no rise after frame 0. It is present with every pixel one slot
// off and its bit set in the unconfirmed mask.
TEST_CASE(aligner_late_link_without_gaps) {
  const auto model = load_case("model_skew.scn");
  const auto& frames = model->frames(2);
  CHECK_EQ(frames.size(), std::size_t{4});
  CHECK_EQ(frames[0].present, 0xFF7F);
  for (int frame = 1; frame < 4; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 256);
    CHECK_EQ(frames[frame].present, 0xFFFF);
    CHECK_EQ(frames[frame].unconfirmed, 0x0080);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(2, 1, 0)[7 * 16]), roc::pixel_value(5, 2, 0, 7, 255));
}

TEST_CASE(aligner_relock_saturated) {
  const auto model = load_case("model_relock.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{4});
  for (int frame = 0; frame < 4; ++frame) CHECK_EQ(frames[frame].present, frame == 1 ? 0xFFFB : 0xFFFF);

  roc::BridgeCursor cursor(*model);
  CHECK_EQ(cursor.entry(0, 2, 403).event, roc::LinkEvent::lock_lost);
  CHECK_EQ(cursor.entry(0, 2, 410).kind, roc::SlotKind::lost);
  CHECK_EQ(cursor.entry(0, 2, 411).event, roc::LinkEvent::locked);
  CHECK_EQ(cursor.entry(0, 2, 412).kind, roc::SlotKind::pixel);
  CHECK_EQ(cursor.entry(0, 2, 412).pixel, roc::kValueMask);
  CHECK(cursor.entry(0, 2, 0).train_start);
  CHECK_EQ(cursor.entry(0, 2, 0).kind, roc::SlotKind::idle);
}

TEST_CASE(aligner_untrained_link) {
  const auto model = load_case("model_untrained.scn");
  CHECK(model->stream().trained(0, 4));
  CHECK(!model->stream().trained(1, 4));
  for (const auto& record : model->frames(0)) CHECK_EQ(record.present, 0xFFFF);
  for (const auto& record : model->frames(1)) CHECK_EQ(record.present, 0xFFEF);
  CHECK_EQ(model->stream().word(1, 4, 8), 0x200u | roc::pixel_value(9, 1, 0, 4, 0));
}

TEST_CASE(aligner_frame_at_slot_zero) {
  const auto model = std::make_unique<roc::Model>(roc::parse_scenario_text("lead 0\nframes 2\n"));
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{2});
  CHECK_EQ(frames[0].start, 0L);
  CHECK_EQ(frames[0].present, 0xFFFF);
  CHECK_EQ(frames[1].start, 256L);
}

// A frame that starts late still closes after M * M slots, with idle slots past the readout
TEST_CASE(aligner_late_frame_runs_past_train_end) {
  std::string text = "frames 2\n";
  for (int link = 0; link < 16; ++link) text += "fault " + std::to_string(link) + " 0 264 268 stuck_low\n";
  const roc::Model model(roc::parse_scenario_text(text));
  const auto& frames = model.frames(0);
  CHECK_EQ(frames.size(), std::size_t{2});
  CHECK_EQ(frames[0].present, 0xFFFF);
  CHECK_EQ(frames[1].start, 269L);
  CHECK_EQ(frames[1].present, 0x0000);
  CHECK_EQ(model.stream().train_slots(0), 520L);
}

namespace {

std::string moved_link(int link, int phase, int bits) {
  return "frames 8\nlead 20\ngap 40\nseed 101\nfault " + std::to_string(link) + " 0 300 360 stuck_low\nphase " +
         std::to_string(link) + " 0 361 " + std::to_string(bits) + "\nbit_offset " + std::to_string(link) +
         " 0 " + std::to_string(phase) + "\n";
}

long event_slot(const roc::Model& model, int link, roc::LinkEvent event, long from = 0) {
  roc::BridgeCursor cursor(model);
  for (long slot = from; slot < model.stream().train_slots(0); ++slot)
    if (cursor.entry(0, link, slot).event == event) return slot;
  return -1;
}

long last_event_slot(const roc::Model& model, int link, roc::LinkEvent event, long before) {
  roc::BridgeCursor cursor(model);
  long found = -1;
  for (long slot = 0; slot < before; ++slot)
    if (cursor.entry(0, link, slot).event == event) found = slot;
  return found;
}

// The link is absent from the frame of its return up to the frame that starts after its
// realignment, and present from there on with entries taken select slots later
void check_rejoin(const roc::Model& model, int link, long realigned, int select) {
  const std::uint16_t bit = static_cast<std::uint16_t>(1u << link);
  bool rejoined = false;
  for (const roc::FrameRecord& record : model.frames(0)) {
    const bool after = record.start > realigned;
    rejoined = rejoined || after;
    CHECK_EQ(record.present, (record.number == 0 || after) ? roc::kAllLinks : static_cast<std::uint16_t>(~bit));
    if (after) CHECK_EQ(record.select[link], select);
    CHECK_EQ(record.unconfirmed, 0);
  }
  CHECK(rejoined);
}

}  // namespace

// Frames start at 20 + 296 f. The link keeps lock through the dropout and returns one bit later
// at slot 361. Its rise at phase 6 follows an idle slot, so it is only noted. The locked phase 5
// reads the random pixels one bit early and loses lock on their start-bit errors. Phase 6 then
// reads a start bit in each of the 16 slots after the note, so the link relocks there in slot 378
// with the word at phase 6, without a search and without a second lock loss.
TEST_CASE(aligner_phase_search_accepts_one_bit) {
  const roc::Model model(roc::parse_scenario_text(moved_link(3, 5, 1)));
  const long realigned = event_slot(model, 3, roc::LinkEvent::realigned);
  const long lost = event_slot(model, 3, roc::LinkEvent::lock_lost);
  CHECK_EQ(lost, 366L);
  CHECK_EQ(last_event_slot(model, 3, roc::LinkEvent::lock_lost, realigned), lost);
  CHECK_EQ(realigned, 361L + roc::kNotedRun + 1);
  roc::BridgeCursor cursor(model);
  const roc::BridgeEntry entry = cursor.entry(0, 3, realigned);
  CHECK_EQ(entry.kind, roc::SlotKind::pixel);
  CHECK_EQ(entry.pixel, model.stream().word(0, 3, realigned) & 0x1FFu);
  CHECK_EQ(model.frames(0).size(), std::size_t{8});
  check_rejoin(model, 3, realigned, 0);
  CHECK_EQ(model.read_offset(0, 3, realigned + 1), 1);
  CHECK_EQ(model.stream().word_at(0, 3, 2000, 1), model.stream().word(0, 3, 2000));
  CHECK_EQ(model.stream().word_at(0, 3, 300, 0), model.stream().word(0, 3, 300));

  // ASIC column c, row 5 of frame 7 is word 16 c + 5
  const auto pixels = model.image_row(0, 7, 5);
  for (int column = 0; column < 16; ++column)
    CHECK_EQ(static_cast<unsigned>(pixels[3 * 16 + column]),
             roc::pixel_value(101, 0, 7, 3, static_cast<unsigned>(16 * column + 5)));
}

// A 7-bit move under random pixels reads start-bit errors at the old phase, so the link loses
// lock and relocks at the phase of the rise after the return, 3 bits back, one word late. The core
// takes the link's entries one slot later from the next frame start on.
TEST_CASE(aligner_phase_search_seven_bits) {
  // phase 6 to phase 3 of the next word, taken as phase 3 of the same word
  const roc::Model accepted(roc::parse_scenario_text(moved_link(4, 6, 7)));
  const long realigned = event_slot(accepted, 4, roc::LinkEvent::realigned);
  CHECK(realigned > 361);
  CHECK_EQ(accepted.read_offset(0, 4, realigned + 1), -3);
  CHECK_EQ(accepted.stream().word_at(0, 4, 1700, -3), accepted.stream().word(0, 4, 1699));
  check_rejoin(accepted, 4, realigned, 1);

  // phase 2 to phase 9 of the next word, taken as phase 9 of the previous word
  const roc::Model back(roc::parse_scenario_text(moved_link(11, 2, 7)));
  const long back_realigned = event_slot(back, 11, roc::LinkEvent::realigned);
  CHECK(back_realigned > 361);
  CHECK(last_event_slot(back, 11, roc::LinkEvent::lock_lost, back_realigned) > 361);
  CHECK_EQ(back.read_offset(0, 11, back_realigned + 1), -3);
  check_rejoin(back, 11, back_realigned, 1);

  // ASIC 11 is rotated, so its row 5 is image row 26 with the columns reversed
  const auto pixels = back.image_row(0, 7, 26);
  for (int column = 0; column < 16; ++column)
    CHECK_EQ(static_cast<unsigned>(pixels[3 * 16 + 15 - column]),
             roc::pixel_value(101, 0, 7, 11, static_cast<unsigned>(16 * column + 5)));
}

// Phase 9 to phase 0 of the next word. The start bit of word 361 falls into slot 362, where it
// rises earlier in the slot than the locked phase after the idle slots of the dropout, so it is
// only noted. The locked phase reads start-bit errors in the random pixels and loses lock. Phase 0
// reads a start bit in the 16 slots after the note, and the link relocks there in slot 379, in the
// next word and without a search.
TEST_CASE(aligner_phase_search_next_word) {
  const roc::Model model(roc::parse_scenario_text(moved_link(8, 9, 1)));
  const long realigned = event_slot(model, 8, roc::LinkEvent::realigned);
  const long lost = event_slot(model, 8, roc::LinkEvent::lock_lost);
  CHECK_EQ(realigned, 362L + roc::kNotedRun + 1);
  CHECK(lost > 362 && lost < realigned);
  CHECK_EQ(last_event_slot(model, 8, roc::LinkEvent::lock_lost, realigned), lost);
  check_rejoin(model, 8, realigned, 0);
  CHECK_EQ(model.read_offset(0, 8, realigned + 1), 1);

  const auto pixels = model.image_row(0, 7, 26);
  for (int column = 0; column < 16; ++column)
    CHECK_EQ(static_cast<unsigned>(pixels[15 - column]),
             roc::pixel_value(101, 0, 7, 8, static_cast<unsigned>(16 * column + 5)));
}

namespace {

// Four 7-bit moves of link 3 under constant pixels. Each move of a word that ends in zeros shows a
// rise, so the link relocks at once. From phase 0 the first one reads a word back and the fourth,
// which would need a second word back, stays one word back. From phase 5 the second one reads a
// word back.
const char* const kFourMoves =
    "frames 14\nlead 20\ngap 40\npattern constant 0\n"
    "phase 3 0 300 7\nphase 3 0 1200 7\nphase 3 0 2100 7\nphase 3 0 3000 7\n";

// The same moves under random pixels without gaps show no rise and are found by searches
const char* const kFourSearches =
    "frames 16\nlead 20\ngap 0\nseed 1\n"
    "phase 3 0 300 7\nphase 3 0 1200 7\nphase 3 0 2100 7\nphase 3 0 3000 7\n";

}  // namespace

TEST_CASE(aligner_phase_search_needs_bit_offset) {
  const std::string text = kFourMoves;
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(kFourSearches)), roc::CoverageError,
               "depends on the trained bit offset");
  const roc::Model from_zero(roc::parse_scenario_text(text + "bit_offset 3 0 0\n"));
  const roc::Model from_five(roc::parse_scenario_text(text + "bit_offset 3 0 5\n"));
  CHECK_EQ(from_zero.read_offset(0, 3, 4100), -2);
  CHECK_EQ(from_five.read_offset(0, 3, 4100), -12);
  CHECK_EQ(from_zero.frames(0)[1].present, 0xFFF7);

  // A search that every bit offset ends the same way needs no offset
  const std::string errors = "frames 4\nfault 3 0 20 200 start_error\n";
  const roc::Model independent(roc::parse_scenario_text(errors));
  CHECK_EQ(independent.frames(0)[0].present, 0xFFF7);
  CHECK_EQ(independent.frames(0)[3].present, 0xFFFF);
}

TEST_CASE(aligner_expect_link) {
  const std::string text = moved_link(4, 6, 7);
  const roc::Model model(roc::parse_scenario_text(text + "expect_link 4 0 5 present\nexpect_link 7 0 0 present\n"));
  CHECK_EQ(model.frames(0)[0].present, 0xFFFF);
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_link 4 0 1 absent\n")),
               roc::ScenarioError, "scenario:8: expect_link: the model has link 4 present in frame 2");
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_link 4 0 0 absent\n")),
               roc::ScenarioError, "link 4 present in frame 0");
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_relock 4 0 1\n")),
               roc::ScenarioError, "scenario:8: expect_relock: the model has link 4 absent from frame 1");
}

// Every link IDLE in the last slot of frame 2 of a train without a first gap, then a gap of 16
// words: frames 2 and 3 have every link absent, and frames 4 and 5 every link present and
// unconfirmed.
TEST_CASE(aligner_expect_link_ranges) {
  std::string text = "frames 6\nlead 20\ngap 0\ngap_at 0 3 16\nseed 4401\npattern random\n";
  for (int link = 0; link < roc::kLinks; ++link) text += "fault " + std::to_string(link) + " 0 787 787 stuck_low\n";
  const roc::Model model(roc::parse_scenario_text(text));
  CHECK_EQ(model.frames(0)[3].present, 0x0000);
  CHECK_EQ(model.frames(0)[4].present, 0xFFFF);
  CHECK_EQ(model.frames(0)[4].unconfirmed, 0xFFFF);

  const roc::Model ranged(roc::parse_scenario_text(
      text + "expect_link 9 0 0 confirmed\nexpect_link 9 0 2 absent\nexpect_link 9 0 4 present\n"));
  CHECK_EQ(ranged.frames(0).size(), std::size_t{6});
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_link 9 0 2 absent\nexpect_link 9 0 3 present\n")),
               roc::ScenarioError, "scenario:24: expect_link: the model has link 9 absent from frame 3");
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_link 9 0 0 present\nexpect_link 9 0 3 absent\n")),
               roc::ScenarioError, "scenario:23: expect_link: the model has link 9 absent from frame 2");
  CHECK_THROWS(roc::Model(roc::parse_scenario_text(text + "expect_link 9 0 2 absent\nexpect_link 9 0 4 confirmed\n")),
               roc::ScenarioError, "scenario:24: expect_link: the model has link 9 unconfirmed in frame 4");
}

// All links LOST for one slot exactly at a boundary without a gap, the frame still starts on time
TEST_CASE(aligner_all_lost_at_frame_start) {
  const auto model = load_case("model_lost_boundary.scn");
  roc::BridgeCursor cursor(*model);
  for (int link = 0; link < roc::kLinks; ++link) CHECK_EQ(cursor.entry(0, link, 776).kind, roc::SlotKind::lost);

  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{6});
  for (int frame = 0; frame < 6; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 256);
    CHECK_EQ(frames[frame].present, frame == 3 ? 0x0000 : 0xFFFF);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 3, 0)[0]), 0u);
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 4, 0)[0]), roc::pixel_value(21, 0, 4, 0, 0));
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 5, 31)[127]), roc::pixel_value(21, 0, 5, 15, 0));
}

// Links that stop inside a frame leave the eligible set, and the other eight start the frames
TEST_CASE(aligner_half_links_stuck_low) {
  const auto model = load_case("model_half_low.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{9});
  for (int frame = 0; frame < 9; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 296);
    CHECK_EQ(frames[frame].present, frame < 5 ? 0xFFFF : 0x00FF);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 8, 0)[0]), roc::pixel_value(23, 0, 8, 0, 0));
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 8, 31)[127]), 0u);
}

// Links that stop inside a gap are still eligible, three rising links start the frame
TEST_CASE(aligner_links_silent_in_gap) {
  const auto model = load_case("model_silent_gap.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{9});
  for (int frame = 0; frame < 9; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 296);
    CHECK_EQ(frames[frame].present, frame < 6 ? 0xFFFF : 0x00FF);
  }
}

// Link 5 stuck high is absent from the frame where it sticks, so no saturated pixels are sent
TEST_CASE(aligner_stuck_high_short_gap) {
  const auto model = load_case("model_stuck_high_gap.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(frames.size(), std::size_t{14});
  for (int frame = 0; frame < 14; ++frame) {
    CHECK_EQ(frames[frame].start, 8L + frame * 257);
    CHECK_EQ(frames[frame].present, frame < 10 ? 0xFFFF : 0xFFDF);
  }

  // ASIC 5 fills image rows 0 to 15, columns 80 to 95
  for (int frame = 10; frame < 14; ++frame) {
    for (int row = 0; row < 16; ++row) {
      const auto pixels = model->image_row(0, frame, row);
      for (int column = 80; column < 96; ++column) CHECK_EQ(static_cast<unsigned>(pixels[column]), 0u);
    }
    const auto bytes = model->lane_frame(0, frame, 0, false);
    CHECK_EQ(static_cast<unsigned>(bytes[6]), 0xDFu);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 10, 0)[79]), roc::pixel_value(27, 0, 10, 4, 15 * 16));
}

// One or two words with the start bit set inside a gap are too few to start a frame
TEST_CASE(aligner_gap_error_word) {
  const auto model = load_case("model_gap_error.scn");
  roc::BridgeCursor cursor(*model);
  CHECK_EQ(cursor.entry(0, 3, 545).kind, roc::SlotKind::pixel);
  for (int train = 0; train < 2; ++train) {
    const auto& frames = model->frames(train);
    CHECK_EQ(frames.size(), std::size_t{4});
    for (int frame = 0; frame < 4; ++frame) {
      CHECK_EQ(frames[frame].start, 8L + frame * 276);
      CHECK_EQ(frames[frame].present, 0xFFFF);
    }
  }
}

TEST_CASE(aligner_overrun_flags) {
  CHECK(!roc::overrun_flag(0, -1));
  CHECK(roc::overrun_flag(1, -1));
  CHECK(!roc::overrun_flag(4, 3));
  CHECK(roc::overrun_flag(5, 3));

  const std::vector<bool> none;
  CHECK(roc::overrun_flags({}) == none);
  const std::vector<bool> in_order = {false, false, false, false};
  CHECK(roc::overrun_flags({0, 1, 2, 3}) == in_order);
  const std::vector<bool> one_lost = {false, false, true, false};
  CHECK(roc::overrun_flags({0, 1, 3, 4}) == one_lost);
  const std::vector<bool> first_lost = {true, false, true, true};
  CHECK(roc::overrun_flags({1, 2, 4, 7}) == first_lost);
}

// A whole frame lost on every link looks like a longer gap, the later frames are numbered one lower
TEST_CASE(aligner_whole_frame_lost) {
  const auto model = load_case("model_frame_lost.scn");
  const auto& frames = model->frames(0);
  CHECK_EQ(model->stream().train_slots(0), 1047L);
  CHECK_EQ(frames.size(), std::size_t{3});
  const std::vector<long> starts = {8, 530, 791};
  for (int frame = 0; frame < 3; ++frame) {
    CHECK_EQ(frames[frame].start, starts[frame]);
    CHECK_EQ(frames[frame].present, 0xFFFF);
  }
  CHECK_EQ(static_cast<unsigned>(model->image_row(0, 1, 0)[0]), roc::pixel_value(31, 0, 2, 0, 0));
}

// Every link silent over the whole of frame 2 and its gaps. The period is known from frames 0 and
// 1, so the next frame is numbered 3 from the slots that passed, as the ASICs count it.
TEST_CASE(aligner_frame_numbers_from_slots) {
  std::string text = "frames 6\nlead 20\ngap 40\nseed 29\n";
  for (int link = 0; link < roc::kLinks; ++link) text += "fault " + std::to_string(link) + " 0 600 880 stuck_low\n";
  const roc::Model model(roc::parse_scenario_text(text));
  const auto& frames = model.frames(0);
  const std::vector<int> numbers = {0, 1, 3, 4, 5};
  CHECK_EQ(frames.size(), numbers.size());
  for (std::size_t index = 0; index < frames.size() && index < numbers.size(); ++index) {
    CHECK_EQ(frames[index].number, numbers[index]);
    CHECK_EQ(frames[index].asic_frame, numbers[index]);
    CHECK_EQ(frames[index].start, model.scenario().frame_slot(0, numbers[index]));
    CHECK_EQ(frames[index].present, roc::kAllLinks);
  }
  CHECK(model.frame(0, 2) == nullptr);
  CHECK_EQ(model.frame(0, 3)->start, 908L);
  CHECK_EQ(model.lane_frame_lost(0, 2, 0), 1);
  CHECK_EQ(model.lane_frame_lost(0, 3, 0), 0);
  const auto bytes = model.lane_frame(0, 3, 0, false);
  CHECK_EQ(static_cast<unsigned>(bytes[2] | bytes[3] << 8), 3u);
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 3, 0)[0]), roc::pixel_value(29, 0, 3, 0, 0));

  // The numbers assume one period. A longer gap before frame 2 counts as a skipped frame, so
  // ASIC frame 2 is numbered 3, and the readout ends when the next number reaches the frame count.
  const roc::Model long_gap(roc::parse_scenario_text("frames 5\nlead 20\ngap 40\ngap_at 0 2 400\nseed 29\n"));
  const auto& shifted = long_gap.frames(0);
  CHECK_EQ(shifted.size(), std::size_t{4});
  CHECK(long_gap.frame(0, 2) == nullptr);
  const std::vector<int> asic_frames = {0, 1, 2, 3};
  const std::vector<int> shifted_numbers = {0, 1, 3, 4};
  for (std::size_t index = 0; index < shifted.size() && index < asic_frames.size(); ++index) {
    CHECK_EQ(shifted[index].number, shifted_numbers[index]);
    CHECK_EQ(shifted[index].asic_frame, asic_frames[index]);
  }

  // With three frames the number of ASIC frame 2 is the frame count itself
  const roc::Model past_end(roc::parse_scenario_text("frames 3\nlead 20\ngap 40\ngap_at 0 2 400\nseed 29\n"));
  CHECK_EQ(past_end.frames(0).size(), std::size_t{2});
}

// Link 5 sends one constant value, loses lock, and returns 3 or 7 bits late. Its search inside
// frame 3 finds two or more phases, and the link is held LOST until its own rise at the start of
// frame 4, where it relocks with the realigned event. The word is the one nearest to the stored
// delay. In the same word the entry is PIXEL, a rise, and the link joins frame 4. In the previous
// word the entry is the IDLE word before the rise and the rise follows one slot late. In the next
// word (trained at 8, 3 bits) the rising word comes one slot late and the next word is skipped, so
// the word correction reads the gap in the last slot of frame 4 and the link is absent from it.
TEST_CASE(aligner_tie_decided_at_rise) {
  for (unsigned value : {0x100u, 0x180u, 0x1FFu}) {
    for (int trained : {2, 8}) {
      for (int bits : {3, 7}) {
        std::string text = "frames 6\nlead 20\ngap 40\nseed 31\nbit_offset 5 0 " + std::to_string(trained) +
                           "\nfault 5 0 347 420 start_error\nphase 5 0 421 " + std::to_string(bits) + "\n";
        for (int frame = 0; frame < 6; ++frame)
          text += "pattern_at 5 0 " + std::to_string(frame) + " constant " + std::to_string(value) + "\n";
        const roc::Model model(roc::parse_scenario_text(text));
        const int late = trained + bits >= 10 ? 1 : 0;
        const int change = (trained + bits) % 10 - trained;
        const bool next_word = change <= -5;
        const bool previous_word = change >= 6;

        const long lost = event_slot(model, 5, roc::LinkEvent::lock_lost);
        const long search_end = lost + roc::kPredictionSlots + roc::kRecentreSlots + roc::kSearchSlots;
        CHECK_EQ(lost, 350L);
        CHECK_EQ(event_slot(model, 5, roc::LinkEvent::locked), -1L);
        const long realigned = event_slot(model, 5, roc::LinkEvent::realigned);
        CHECK(search_end < model.scenario().frame_slot(0, 3) + 256);
        CHECK_EQ(realigned, model.scenario().frame_slot(0, 4) + late);

        roc::BridgeCursor cursor(model);
        CHECK_EQ(cursor.entry(0, 5, realigned - 1).kind, roc::SlotKind::lost);
        const roc::BridgeEntry rise = cursor.entry(0, 5, realigned);
        CHECK_EQ(rise.kind, previous_word ? roc::SlotKind::idle : roc::SlotKind::pixel);
        CHECK_EQ(rise.pixel, previous_word ? 0u : value);
        CHECK_EQ(model.read_offset(0, 5, realigned), change - (previous_word ? 10 : 0));
        CHECK_EQ(model.read_offset(0, 5, realigned + 1), change + (next_word ? 10 : 0) - (previous_word ? 10 : 0));

        const auto& frames = model.frames(0);
        CHECK_EQ(frames.size(), std::size_t{6});
        CHECK_EQ(frames[3].present, 0xFFDF);
        CHECK_EQ(frames[4].present, next_word ? 0xFFDF : roc::kAllLinks);
        CHECK_EQ(frames[5].present, roc::kAllLinks);
        for (int frame = 4; frame < 6; ++frame) {
          CHECK_EQ(frames[frame].unconfirmed, 0);
          if (frame == 5 || !next_word) CHECK_EQ(frames[frame].select[5], next_word ? 0 : late + (previous_word ? 1 : 0));
        }
        CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 0)[5 * 16]), next_word ? 0u : value);
      }
    }
  }
}

// The relock cases of a locked link at a rise, as the receiver's unit testbench runs them: link 3
// trained at bit offset 3, frames of 256 words with 40-word gaps, a move 3 or 7 bits late at
// slot 40, and either no dropout or a dropout of 20 slots that ends at the move. A move whose
// rise follows a steady word relocks there. A return from the dropout is a rise after idle slots
// and is only noted, at slot 40 for a 3-bit move (phase 6) and at slot 41 for a 7-bit move, whose
// start bit falls into the next slot at phase 0. Under 0x1FF the link stays locked and relocks at
// the next frame start, the second rise at that phase. Under the other values the old phase reads
// start-bit errors, so the link loses lock. The noted phase reads a start bit in each of the 16
// slots after the note, and the link relocks there 17 slots after the rise, without a search.
TEST_CASE(aligner_rise_relock_cases) {
  enum class Path { rise, run };
  struct Case {
    unsigned value;
    int bits;
    bool dropout;
    Path path;
    long expected;  // rise only, -1 and -2 for the first and second frame start after the move
  };
  const long move = 40;
  const std::vector<Case> cases = {
      {0x000, 7, true, Path::run, 0},      {0x100, 7, true, Path::run, 0},      {0x180, 7, true, Path::run, 0},
      {0x000, 3, true, Path::run, 0},      {0x100, 3, true, Path::run, 0},      {0x180, 3, true, Path::run, 0},
      {0x1FF, 7, true, Path::rise, -1},    {0x1FF, 3, true, Path::rise, -1},    {0x000, 7, false, Path::rise, move},
      {0x100, 3, false, Path::rise, move}, {0x180, 7, false, Path::rise, move}, {0x1FF, 3, false, Path::rise, -2},
      {0x1FF, 7, false, Path::rise, -2},
  };
  for (const Case& item : cases) {
    std::string text = "matrix 16\nframes 4\nlead 20\ngap 40\nseed 5\nbit_offset 3 0 3\n"
                       "phase 3 0 " + std::to_string(move) + " " + std::to_string(item.bits) + "\n";
    if (item.dropout) text += "fault 3 0 " + std::to_string(move - 20) + " " + std::to_string(move - 1) + " stuck_low\n";
    for (int frame = 0; frame < 4; ++frame)
      text += "pattern_at 3 0 " + std::to_string(frame) + " constant " + std::to_string(item.value) + "\n";
    const roc::Model model(roc::parse_scenario_text(text));
    const long lost = event_slot(model, 3, roc::LinkEvent::lock_lost);
    const long rise = move + (3 + item.bits >= 10 ? 1 : 0);
    long expected = item.expected;
    if (item.path == Path::run) expected = rise + roc::kNotedRun + 1;
    if (expected < 0) expected = model.scenario().frame_slot(0, static_cast<int>(-expected));
    const long realigned = event_slot(model, 3, roc::LinkEvent::realigned);
    const bool exact = item.path == Path::run ? realigned == expected : realigned == expected || realigned == expected + 1;
    if (!exact)
      std::printf("value %03x, %d bits, dropout %d: realigned at %ld, expected %ld\n", item.value, item.bits,
                  item.dropout ? 1 : 0, realigned, expected);
    CHECK(exact);
    if (item.path == Path::rise) {
      CHECK_EQ(lost, -1L);
    } else {
      CHECK(lost > move && lost < move + 8);
      CHECK_EQ(last_event_slot(model, 3, roc::LinkEvent::lock_lost, realigned), lost);
      roc::BridgeCursor cursor(model);
      const roc::BridgeEntry entry = cursor.entry(0, 3, realigned);
      const bool previous_word = item.bits == 7;
      CHECK_EQ(entry.kind, roc::SlotKind::pixel);
      CHECK_EQ(entry.pixel, item.value);
      CHECK_EQ(model.read_offset(0, 3, realigned + 1), previous_word ? -3 : 3);
    }
  }
}

namespace {

// Train of the store testbench: 8 idle slots, then frames of 256 words with no gap before frames
// 1 and 2 and `gap` idle slots before every later frame and after the last
struct GapTrain {
  std::vector<roc::SlotKinds> slots;
  std::vector<long> asic;  // ASIC frame starts
};

GapTrain gap_train(int frames, int gap) {
  GapTrain train;
  train.slots.assign(8, kinds_of(0, 16));
  for (int frame = 0; frame < frames; ++frame) {
    if (frame > 2) train.slots.insert(train.slots.end(), gap, kinds_of(0, 16));
    train.asic.push_back(static_cast<long>(train.slots.size()));
    train.slots.insert(train.slots.end(), 256, kinds_of(16, 0));
  }
  train.slots.insert(train.slots.end(), gap, kinds_of(0, 16));
  return train;
}

// Train of `lead` idle slots and frames of 256 words, with gaps[f - 1] idle slots before frame f,
// the last entry for every later frame and after the last one
GapTrain spaced_train(int frames, int lead, const std::vector<int>& gaps) {
  GapTrain train;
  train.slots.assign(lead, kinds_of(0, 16));
  for (int frame = 0; frame < frames; ++frame) {
    if (frame > 0) {
      const int gap = gaps[std::min<std::size_t>(frame - 1, gaps.size() - 1)];
      train.slots.insert(train.slots.end(), gap, kinds_of(0, 16));
    }
    train.asic.push_back(static_cast<long>(train.slots.size()));
    train.slots.insert(train.slots.end(), 256, kinds_of(16, 0));
  }
  train.slots.insert(train.slots.end(), gaps.back(), kinds_of(0, 16));
  return train;
}

void set_all(GapTrain& train, long first, long last, roc::SlotKind kind) {
  for (long slot = first; slot <= last; ++slot) train.slots[slot].fill(kind);
}

struct Sent {
  int number;
  long start;
  std::uint16_t present;
  long abandoned;
};

void check_sent(const GapTrain& train, int frames, const std::vector<Sent>& expected, long period = 0) {
  roc::FrameAligner aligner(16, frames, period);
  const long count = static_cast<long>(train.slots.size());
  for (long slot = 0; slot < count; ++slot)
    aligner.step(slot, train.slots[slot], train.slots[slot + 1 < count ? slot + 1 : slot], 0);

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), expected.size());
  for (std::size_t index = 0; index < records.size() && index < expected.size(); ++index) {
    const roc::FrameRecord& record = records[index];
    const Sent& sent = expected[index];
    if (record.number != sent.number || record.start != sent.start || record.present != sent.present ||
        record.abandoned != sent.abandoned || record.unconfirmed != 0)
      std::printf("record %zu: frame %d at %ld present %04x unconfirmed %04x after %ld, expected %d at %ld %04x after %ld\n",
                  index, record.number, record.start, record.present, record.unconfirmed, record.abandoned,
                  sent.number, sent.start, sent.present, sent.abandoned);
    CHECK_EQ(record.number, sent.number);
    CHECK_EQ(record.start, sent.start);
    CHECK_EQ(record.present, sent.present);
    CHECK_EQ(record.abandoned, sent.abandoned);
    CHECK_EQ(record.unconfirmed, 0);
  }
}

}  // namespace

// The period is 256 in every case, so only the gap that the links show one frame after their last
// common rise lets a provisional frame give way off the grid. That rise sets the number.
TEST_CASE(aligner_gap_after_whole_frame_numbers) {
  // Gaps of 9. Every link IDLE from the last gap slot before frame 3 to 19 slots into it. Frame 3
  // starts at the return and the rise of ASIC frame 4 comes 245 slots later, so it begins frame
  // 4. The provisional frame 4 right after frame 3 ends at the rise of ASIC frame 5, every link
  // absent, and frame 5 starts there.
  GapTrain ends = gap_train(8, 9);
  const std::vector<long>& asic = ends.asic;
  set_all(ends, asic[3] - 1, asic[3] + 19, roc::SlotKind::idle);
  check_sent(ends, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {3, asic[3] + 20, 0x0000, -1}, {4, asic[3] + 276, 0x0000, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}});

  // Gaps of 14. Every link IDLE in the last 2 slots of frame 2, so frame 3 is forced 14 slots
  // ahead of ASIC frame 3, whose rise therefore begins frame 3. The rise of ASIC frame 4 restarts
  // the provisional frame 4 that started 28 slots earlier, and the number stays 4.
  GapTrain keeps = gap_train(8, 14);
  const std::vector<long>& kept = keeps.asic;
  set_all(keeps, kept[2] + 254, kept[2] + 255, roc::SlotKind::idle);
  check_sent(keeps, 8,
             {{0, kept[0], 0xFFFF, -1}, {1, kept[1], 0xFFFF, -1}, {2, kept[2], 0x0000, -1},
              {3, kept[2] + 256, 0x0000, -1}, {4, kept[4], 0xFFFF, kept[2] + 512}, {5, kept[5], 0xFFFF, -1},
              {6, kept[6], 0xFFFF, -1}, {7, kept[7], 0xFFFF, -1}});

  // The same train with a return 150 slots into the restarted frame 4, which begins ASIC frame
  // 5. LOST in the last slot of frame 4, IDLE after it and LOST up to one frame after the return,
  // then IDLE up to ASIC frame 6. Frame 5 is counted unseen, frame 6 is forced on the grid 1024
  // slots after frame 2, and the rise of ASIC frame 6 restarts it with its number.
  GapTrain skips = gap_train(8, 14);
  const std::vector<long>& skip = skips.asic;
  set_all(skips, skip[2] + 254, skip[2] + 255, roc::SlotKind::idle);
  set_all(skips, skip[4] + 149, skip[4] + 149, roc::SlotKind::idle);
  set_all(skips, skip[4] + 255, skip[4] + 255, roc::SlotKind::lost);
  set_all(skips, skip[4] + 256, skip[4] + 256, roc::SlotKind::idle);
  set_all(skips, skip[4] + 257, skip[4] + 405, roc::SlotKind::lost);
  set_all(skips, skip[4] + 406, skip[6] - 1, roc::SlotKind::idle);
  check_sent(skips, 8,
             {{0, skip[0], 0xFFFF, -1}, {1, skip[1], 0xFFFF, -1}, {2, skip[2], 0x0000, -1},
              {3, skip[2] + 256, 0x0000, -1}, {4, skip[4], 0x0000, skip[2] + 512},
              {6, skip[6], 0xFFFF, skip[2] + 1024}, {7, skip[7], 0xFFFF, -1}});
}

// FALL INSIDE A FRAME AT A RETURN

// No gap after frames 0 and 1 and 58 idle slots before every later frame, so P is 256 and the
// count adds frame 3 unseen at slot 906. Every link IDLE in slots 801 to 907 and back 72 slots
// into ASIC frame 3. The frame at the return starts as frame 4, and the links fall at 1092, one
// frame after ASIC frame 3 began at 836, which a start at 836 numbers 3. The frame is frame 3
// from slot 1093 on and runs to its end with every link absent. The provisional frame 4 after it
// holds the gap after ASIC frame 4, and frame 5 starts at its own rise.
TEST_CASE(aligner_fall_at_return_first_gaps_zero) {
  GapTrain train = spaced_train(8, 10, {0, 0, 58});
  const std::vector<long>& asic = train.asic;
  CHECK_EQ(asic[3], 836L);
  set_all(train, 801, 907, roc::SlotKind::idle);
  check_sent(train, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {3, 908, 0x0000, -1}, {4, 1164, 0x0000, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}});
}

// First gap 14 and later gaps 49, so P is 270 and the count adds frame 3 unseen at slot 990.
// Every link IDLE in slots 855 to 990, across the start of ASIC frame 3 at 890. The frame at the
// return at 991 starts as frame 4 and becomes frame 3 after the links fall at 1146. The rise of
// ASIC frame 4 at 1195 lies 305 slots after the new grid slot 890, so it ends frame 3 with every
// link absent instead of restarting it, and frame 3 is sent.
TEST_CASE(aligner_fall_at_return_first_gap_14) {
  GapTrain train = spaced_train(8, 10, {14, 49});
  const std::vector<long>& asic = train.asic;
  CHECK_EQ(asic[3], 890L);
  set_all(train, 855, 990, roc::SlotKind::idle);
  check_sent(train, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {3, 991, 0x0000, -1}, {4, asic[4], 0xFFFF, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}});
}

// The train and first dropout of the case above, and a second dropout from slot 1050 up to ASIC
// frame 4. Its start is the first fall inside the frame at the return, and 1050 - 256 = 794 lies
// before the links' last fall ahead of that frame, at 841. A start at 794 would be numbered 3, but
// the frame keeps 4, and the rise of ASIC frame 4 restarts it 70 slots after its grid slot 1125.
TEST_CASE(aligner_fall_at_return_second_dropout) {
  GapTrain train = spaced_train(8, 10, {14, 49});
  const std::vector<long>& asic = train.asic;
  set_all(train, 855, 990, roc::SlotKind::idle);
  set_all(train, 1050, asic[4] - 1, roc::SlotKind::idle);
  check_sent(train, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {4, asic[4], 0xFFFF, 991}, {5, asic[5], 0xFFFF, -1}, {6, asic[6], 0xFFFF, -1},
              {7, asic[7], 0xFFFF, -1}});
}

// Gaps of 49 and FRAME_PERIOD 305. Every link IDLE in slots 880 to 1089, a return 165 slots into
// ASIC frame 3. Without the period the frame at the return would start as frame 4 and fall back
// to 3. With it, frame 3 is forced onto the grid at 925 with every link absent, the return starts
// nothing, and every number stays on the grid.
TEST_CASE(aligner_fall_at_return_set_period) {
  GapTrain train = spaced_train(8, 10, {49});
  const std::vector<long>& asic = train.asic;
  CHECK_EQ(asic[3], 925L);
  set_all(train, 880, 1089, roc::SlotKind::idle);
  check_sent(train, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {3, asic[3], 0x0000, -1}, {4, asic[4], 0xFFFF, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}},
             305);

  // The same train measured, for comparison
  check_sent(train, 8,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, asic[2], 0xFFFF, -1},
              {3, 1090, 0x0000, -1}, {4, asic[4], 0xFFFF, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}});
}

// First gap 14 and later gaps 160, so P is 270 and every ASIC frame after a longer gap starts 416
// slots after the one before, past the count's bound of 405, and is numbered as if one frame had
// been skipped. Every link IDLE in slots 1000 to 1291, across the start of ASIC frame 3 at 1112.
// The frame at the return starts as frame 5 and the links fall at 1368, one frame after 1112,
// which is after their last fall at 952. A start at 1112 would also be numbered 5, so the number
// stays. The rise of ASIC frame 4 lies 292 slots after the grid slot 1236 of frame 5, so it ends
// frame 5 and starts frame 6.
TEST_CASE(aligner_fall_at_return_same_number) {
  GapTrain train = spaced_train(12, 10, {14, 160});
  const std::vector<long>& asic = train.asic;
  CHECK_EQ(asic[3], 1112L);
  set_all(train, 1000, 1291, roc::SlotKind::idle);
  check_sent(train, 12,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {3, asic[2], 0xFFFF, -1},
              {5, 1292, 0x0000, -1}, {6, asic[4], 0xFFFF, -1}, {8, asic[5], 0xFFFF, -1},
              {10, asic[6], 0xFFFF, -1}});
}

// Gaps of 1 word before frames 1 to 3 and 9 after every later frame, so P is 257 and the count adds
// frame 2 unseen at slot 653. Every link IDLE in slots 524 to 652, from the start of ASIC frame 2 to
// 128 slots into it. The frame at the return starts as frame 3, and the links fall at 780, in the
// gap after ASIC frame 2, after their last fall at 523. A start at 524 numbers 2, so the frame is
// frame 2 from slot 781 on, and the rise of ASIC frame 3 in that slot lies 257 slots after the moved
// grid slot, so it begins frame 3. The provisional frame 3 after frame 2 is ended by the rise of
// ASIC frame 4, which follows the gap one frame after that rise, and every later number is the
// ASICs' own.
TEST_CASE(aligner_fall_at_return_rise_at_lower_number) {
  GapTrain train = spaced_train(12, 10, {1, 1, 1, 9});
  const std::vector<long>& asic = train.asic;
  CHECK_EQ(asic[2], 524L);
  CHECK_EQ(asic[3], 781L);
  CHECK_EQ(asic[4], 1046L);
  set_all(train, asic[2], asic[2] + 128, roc::SlotKind::idle);
  check_sent(train, 12,
             {{0, asic[0], 0xFFFF, -1}, {1, asic[1], 0xFFFF, -1}, {2, 653, 0x0000, -1},
              {3, 909, 0x0000, -1}, {4, asic[4], 0xFFFF, -1}, {5, asic[5], 0xFFFF, -1},
              {6, asic[6], 0xFFFF, -1}, {7, asic[7], 0xFFFF, -1}, {8, asic[8], 0xFFFF, -1},
              {9, asic[9], 0xFFFF, -1}, {10, asic[10], 0xFFFF, -1}, {11, asic[11], 0xFFFF, -1}});
}
