#include <functional>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "check.h"
#include "roc/aligner.h"
#include "roc/lane.h"
#include "roc/model.h"
#include "roc/own_pixels.h"
#include "roc/pixel.h"

namespace {

using KindOf = std::function<roc::SlotKind(int link, long slot)>;
using RealignedAt = std::function<bool(int link, long slot)>;

std::unique_ptr<roc::Model> load_case(const char* name) {
  return roc::Model::load(std::string(ROC_CASES_DIR) + "/" + name);
}

// Frames of 256 slots from slot 4 and 300 with a gap between them
roc::SlotKind framed(long slot, long first) {
  const bool in_frame = (slot >= 4 && slot < 260) || (slot >= first && slot < first + 256);
  return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
}

void step_slots(roc::FrameAligner& aligner, const KindOf& kind_of, const RealignedAt& realigned_at, long first,
                long last) {
  for (long slot = first; slot <= last; ++slot) {
    roc::SlotKinds kinds;
    roc::SlotKinds next;
    std::uint16_t realigned = 0;
    for (int link = 0; link < roc::kLinks; ++link) {
      kinds[link] = kind_of(link, slot);
      next[link] = kind_of(link, slot + 1);
      if (realigned_at(link, slot)) realigned = static_cast<std::uint16_t>(realigned | (1u << link));
    }
    aligner.step(slot, kinds, next, realigned);
  }
}

roc::FrameAligner run(const KindOf& kind_of, const RealignedAt& realigned_at, long slots, int frames = 2) {
  roc::FrameAligner aligner(16, frames);
  step_slots(aligner, kind_of, realigned_at, 0, slots - 1);
  return aligner;
}

// Link 6 loses lock in the gap, is realigned at slot 280 and sends frame 1 from 300 + shift
roc::FrameAligner shifted_link(long shift) {
  const auto kind_of = [shift](int link, long slot) {
    if (link != 6) return framed(slot, 300);
    if (slot >= 270 && slot <= 280) return roc::SlotKind::lost;
    return framed(slot, 300 + shift);
  };
  const auto realigned_at = [](int link, long slot) { return link == 6 && slot == 280; };
  return run(kind_of, realigned_at, 600);
}

std::string common_move(int bits, int gap) {
  std::string text = "matrix 64\nframes 3\nlead 20\nseed 3\ngap " + std::to_string(gap) + "\n";
  for (int link = 0; link < roc::kLinks; ++link)
    text += "bit_offset " + std::to_string(link) + " 0 " + std::to_string(link % 10) + "\n";
  return text + "phase all 0 1000 " + std::to_string(bits) + "\n";
}

// Frames of 256 slots from slot 12 with gaps of 11, the gap before frame 3 longer so that it starts
// at `third`, and every link IDLE in slot 801, the last slot of frame 2
long longer_gap_start(long third, long frame) { return frame < 3 ? 12 + 267 * frame : third + 267 * (frame - 3); }

KindOf longer_gap_kind(long third, long frames) {
  return [third, frames](int, long slot) {
    if (slot == 801) return roc::SlotKind::idle;
    for (long frame = 0; frame < frames; ++frame) {
      const long first = longer_gap_start(third, frame);
      if (slot >= first && slot < first + 256) return roc::SlotKind::pixel;
    }
    return roc::SlotKind::idle;
  };
}

}  // namespace

// A realigned link that rises within one slot of the frame start is moved by that many slots
// and confirmed. Two slots away it stays unconfirmed and absent.
TEST_CASE(correction_within_one_slot) {
  for (long shift : {-2L, -1L, 0L, 1L, 2L}) {
    const roc::FrameAligner aligner = shifted_link(shift);
    CHECK_EQ(aligner.records().size(), std::size_t{2});
    const roc::FrameRecord& frame = aligner.records()[1];
    CHECK_EQ(frame.start, 300L);
    const bool corrected = shift >= -1 && shift <= 1;
    CHECK_EQ(frame.present, corrected ? roc::kAllLinks : 0xFFBF);
    CHECK_EQ(frame.select[6], corrected ? static_cast<int>(shift) : 0);
    CHECK_EQ(frame.unconfirmed, 0);
    CHECK_EQ(aligner.unconfirmed(), corrected ? 0 : 0x0040);
  }
}

// Unconfirmed links do not start a frame while a confirmed link is eligible. With all links
// unconfirmed they start it by the usual rule and are compared with that start.
TEST_CASE(correction_unconfirmed_not_eligible) {
  const auto early_three = [](int link, long slot) {
    if (link < 3 && slot >= 270 && slot <= 280) return roc::SlotKind::lost;
    return framed(slot, link < 3 ? 298 : 300);
  };
  const auto first_three = [](int link, long slot) { return link < 3 && slot == 280; };
  const roc::FrameAligner some = run(early_three, first_three, 600);
  CHECK_EQ(some.records()[1].start, 300L);
  CHECK_EQ(some.records()[1].present, 0xFFF8);
  CHECK_EQ(some.unconfirmed(), 0x0007);

  // Without the realignment the three early links start the frame at 298
  const roc::FrameAligner confirmed = run(early_three, [](int, long) { return false; }, 600);
  CHECK_EQ(confirmed.records()[1].start, 298L);

  // A common move: every link one slot late, link 9 three slots late
  const auto late_all = [](int link, long slot) {
    if (slot >= 270 && slot <= 280) return roc::SlotKind::lost;
    return framed(slot, link == 9 ? 303 : 301);
  };
  const auto all = [](int, long slot) { return slot == 280; };
  const roc::FrameAligner common = run(late_all, all, 600);
  CHECK_EQ(common.records()[1].start, 301L);
  CHECK_EQ(common.records()[1].present, 0xFDFF);
  CHECK_EQ(common.unconfirmed(), 0x0200);
  for (int link = 0; link < roc::kLinks; ++link) CHECK_EQ(common.records()[1].select[link], 0);
}

// Without gaps no link rises after the first frame, and an unconfirmed link that is PIXEL in
// every slot is present and marked
TEST_CASE(correction_no_gap_unconfirmed) {
  const auto kind_of = [](int link, long slot) {
    if (link == 12 && slot >= 100 && slot <= 200) return roc::SlotKind::lost;
    return slot >= 4 && slot < 4 + 3 * 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto realigned_at = [](int link, long slot) { return link == 12 && slot == 200; };
  const roc::FrameAligner aligner = run(kind_of, realigned_at, 900, 3);
  CHECK_EQ(aligner.records().size(), std::size_t{3});
  CHECK_EQ(aligner.records()[0].present, 0xEFFF);
  CHECK_EQ(aligner.records()[0].unconfirmed, 0);
  for (int frame = 1; frame < 3; ++frame) {
    CHECK_EQ(aligner.records()[frame].start, 4L + 256 * frame);
    CHECK_EQ(aligner.records()[frame].present, roc::kAllLinks);
    CHECK_EQ(aligner.records()[frame].unconfirmed, 0x1000);
  }
}

// A 3-bit move needs no correction, with or without gaps
TEST_CASE(correction_three_bits) {
  const std::string text = "frames 12\nlead 8\nseed 5\nbit_offset 10 0 4\nphase 10 0 400 3\n";
  for (int gap : {40, 0}) {
    const roc::Model model(roc::parse_scenario_text(text + "gap " + std::to_string(gap) + "\n"));
    const auto& frames = model.frames(0);
    CHECK_EQ(frames.size(), std::size_t{12});
    const roc::FrameRecord& last = frames.back();
    CHECK_EQ(last.present, roc::kAllLinks);
    CHECK_EQ(last.select[10], 0);
    CHECK_EQ(last.unconfirmed, gap == 0 ? 0x0400 : 0);
    CHECK_EQ(model.read_offset(0, 10, last.start), 3);

    // ASIC 10 is rotated, so its word 0 is pixel 47 of image row 31, in band 1, at bit 423
    const auto bytes = model.lane_frame(0, last.number, 31, false);
    const unsigned pixel = bytes[12 + 52] >> 7 | (bytes[12 + 53] & 0xFFu) << 1;
    CHECK_EQ(static_cast<unsigned>(model.image_row(0, last.number, 31)[2 * 16 + 15]), pixel);
    CHECK_EQ(pixel, roc::pixel_value(5, 0, static_cast<unsigned>(last.number), 10, 0));
    CHECK_EQ(static_cast<unsigned>(bytes[11]), gap == 0 ? 0x04u : 0u);
    CHECK_EQ(static_cast<unsigned>(model.lane_frame(0, last.number, 0, false)[11]), 0u);
  }
}

// A common move of all 16 links inside frame 0 at full size
TEST_CASE(correction_common_move) {
  // Three bits relock in place. With gaps the next frame start confirms every link.
  const roc::Model three_gaps(roc::parse_scenario_text(common_move(3, 40)));
  const roc::Model three_joined(roc::parse_scenario_text(common_move(3, 0)));
  for (const roc::Model* model : {&three_gaps, &three_joined}) {
    const auto& frames = model->frames(0);
    CHECK_EQ(frames.size(), std::size_t{3});
    CHECK_EQ(frames[0].present, 0);
    for (int frame = 1; frame < 3; ++frame) {
      CHECK_EQ(frames[frame].start, model->scenario().frame_slot(0, frame));
      CHECK_EQ(frames[frame].present, roc::kAllLinks);
      CHECK_EQ(frames[frame].unconfirmed, model == &three_gaps ? 0 : roc::kAllLinks);
    }
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, 2, 0)[0]), roc::pixel_value(3, 0, 2, 0, 0));
  }

  // Seven bits realign every link one word late. Without gaps the frames stay in place with
  // every pixel one slot late and every link marked.
  const roc::Model seven_joined(roc::parse_scenario_text(common_move(7, 0)));
  for (int frame = 1; frame < 3; ++frame) {
    const roc::FrameRecord& record = seven_joined.frames(0)[frame];
    CHECK_EQ(record.start, 20L + 4096 * frame);
    CHECK_EQ(record.present, roc::kAllLinks);
    CHECK_EQ(record.unconfirmed, roc::kAllLinks);
    const auto bytes = seven_joined.lane_frame(0, frame, 100, false);
    CHECK_EQ(static_cast<unsigned>(bytes[11]), 0xFFu);
  }
  CHECK_EQ(static_cast<unsigned>(seven_joined.image_row(0, 2, 1)[0]), roc::pixel_value(3, 0, 2, 0, 0));

  // With gaps every link is still PIXEL in the first slot after the end of frame 0 and IDLE in
  // the next, so no frame starts there. The next frame starts on the links' own rise, one slot
  // late, and confirms every link in place.
  const roc::Model seven_gaps(roc::parse_scenario_text(common_move(7, 40)));
  for (int frame = 1; frame < 3; ++frame) {
    const roc::FrameRecord& record = seven_gaps.frames(0)[frame];
    CHECK_EQ(record.start, seven_gaps.scenario().frame_slot(0, frame) + 1);
    CHECK_EQ(record.present, roc::kAllLinks);
    CHECK_EQ(record.unconfirmed, 0);
  }
  CHECK_EQ(static_cast<unsigned>(seven_gaps.image_row(0, 2, 1)[0]), roc::pixel_value(3, 0, 2, 0, 1));
}

// Link 5 returns 6.5 bits late at slot 361, with jitter. The design relocks it at slot 1000 with
// its delay 4 bits earlier, one word early, and the core takes its entries one slot later from the
// next frame start on.
TEST_CASE(correction_relock_from_design) {
  const std::string text = "frames 5\nlead 20\ngap 40\nseed 7\njitter 100\nfault 5 0 300 360 stuck_low\n"
                           "phase 5 0 361 6.5\n";
  roc::Model model(roc::parse_scenario_text(text + "bit_offset 5 0 3\n"));
  CHECK(!model.follows_search(0, 5));
  CHECK(model.follows_search(0, 4));
  std::string reason;
  CHECK(model.trained_delay(0, 5, 73, reason));
  CHECK(model.relock(0, 5, 1000, 69, reason));
  CHECK_EQ(model.read_offset(0, 5, 1000), 0);
  CHECK_EQ(model.read_offset(0, 5, 1001), -4);
  const roc::FrameRecord& frame = model.frames(0)[4];
  CHECK_EQ(frame.present, roc::kAllLinks);
  CHECK_EQ(frame.select[5], 1);
  CHECK_EQ(model.frames(0)[3].present, 0xFFDF);
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 0)[5 * 16]), roc::pixel_value(7, 0, 4, 5, 0));

  // The other neighbour of the half bit reads in the same word, one word early as well
  roc::Model other(roc::parse_scenario_text(text + "bit_offset 5 0 3\n"));
  CHECK(other.relock(0, 5, 1000, 70, reason));
  CHECK_EQ(other.read_offset(0, 5, 1001), -3);
  CHECK_EQ(other.frames(0)[4].select[5], 1);
  CHECK_EQ(static_cast<unsigned>(other.image_row(0, 4, 0)[5 * 16]), roc::pixel_value(7, 0, 4, 5, 0));

  // Without the trained delay or bit_offset a half bit cannot be told, a quarter can
  roc::Model unknown(roc::parse_scenario_text(text));
  CHECK(!unknown.relock(0, 5, 1000, 69, reason));
  CHECK(reason.find("needs the trained delay") != std::string::npos);
  CHECK(unknown.trained_delay(0, 5, 73, reason));
  CHECK(unknown.relock(0, 5, 1000, 69, reason));
  CHECK_EQ(unknown.read_offset(0, 5, 1001), -4);
  roc::Model quarter(roc::parse_scenario_text(
      "frames 5\nlead 20\ngap 40\nseed 7\nfault 5 0 300 360 stuck_low\nphase 5 0 361 2.25\n"));
  CHECK(quarter.relock(0, 5, 1000, 0, reason));
  CHECK_EQ(quarter.read_offset(0, 5, 1001), 2);
  CHECK_EQ(quarter.frames(0)[4].select[5], 0);
  CHECK_EQ(quarter.frames(0)[4].present, roc::kAllLinks);

  // Refused: no move before the slot, a delay off the move, a link the model follows itself
  CHECK(!model.relock(0, 5, 1100, 69, reason));
  CHECK(reason.find("no phase move since the relock before") != std::string::npos);
  roc::Model off(roc::parse_scenario_text(text + "bit_offset 5 0 3\n"));
  CHECK(!off.relock(0, 5, 1000, 71, reason));
  CHECK(reason.find("does not read a move") != std::string::npos);
  CHECK(!off.relock(0, 4, 1000, 71, reason));
  CHECK(reason.find("the model has no realignment") != std::string::npos);
  // Without a relock handed in, the model's own receiver notes the rise after the return and loses
  // lock on the start-bit errors at the old phase. The noted phase reads 16 start bits after the
  // note, and the link relocks there in frame 1, so it is back from frame 2.
  CHECK_EQ(off.frames(0)[1].present, 0xFFDF);
  for (int frame = 2; frame < 5; ++frame) CHECK_EQ(off.frames(0)[frame].present, roc::kAllLinks);
}

// Link 5 sends 0x1FF and returns 7 bits late at slot 361. The rise there follows the dropout and
// is only noted, and the model relocks at the second rise at that phase, the start of frame 2 in
// slot 612, one word back. The design may take that relock one slot early or late, and the model
// then relocks in the design's slot. Two slots off is refused.
TEST_CASE(correction_rise_relock_one_slot_off) {
  std::string text = "frames 5\nlead 20\ngap 40\nseed 7\nfault 5 0 300 360 stuck_low\nphase 5 0 361 7\n";
  for (int frame = 0; frame < 5; ++frame) text += "pattern_at 5 0 " + std::to_string(frame) + " constant 511\n";
  const long rise = 612;
  const auto realigned_slots = [](const roc::Model& model) {
    roc::BridgeCursor cursor(model);
    std::vector<long> slots;
    for (long slot = 350; slot < 700; ++slot)
      if (cursor.entry(0, 5, slot).event == roc::LinkEvent::realigned) slots.push_back(slot);
    return slots;
  };
  std::string reason;

  roc::Model own(roc::parse_scenario_text(text));
  CHECK(own.follows_search(0, 5));
  CHECK(realigned_slots(own) == std::vector<long>{rise});
  CHECK_EQ(own.read_offset(0, 5, 700), -3);
  CHECK(own.trained_delay(0, 5, 70, reason));
  CHECK(own.relock(0, 5, rise, 67, reason));
  CHECK(realigned_slots(own) == std::vector<long>{rise});
  CHECK_EQ(own.frames(0)[1].present, 0xFFDF);
  CHECK_EQ(own.frames(0)[2].present, roc::kAllLinks);

  for (long slot : {rise - 1, rise + 1}) {
    roc::Model moved(roc::parse_scenario_text(text));
    CHECK(moved.trained_delay(0, 5, 70, reason));
    CHECK(moved.relock(0, 5, slot, 67, reason));
    CHECK(realigned_slots(moved) == std::vector<long>{slot});
    CHECK_EQ(moved.read_offset(0, 5, 700), -3);
    CHECK(moved.relock(0, 5, slot, 67, reason));
    CHECK_EQ(moved.frames(0)[2].present, roc::kAllLinks);
    CHECK_EQ(moved.frames(0)[2].unconfirmed, 0);
  }

  // Refused: two slots off, and one slot off at another offset
  for (long slot : {rise - 2, rise + 2}) {
    roc::Model far(roc::parse_scenario_text(text));
    CHECK(!far.relock(0, 5, slot, 67, reason));
    CHECK(reason.find("no realignment of link 5 within one slot") != std::string::npos);
    CHECK(realigned_slots(far) == std::vector<long>{rise});
  }
  roc::Model word(roc::parse_scenario_text(text));
  CHECK(word.trained_delay(0, 5, 70, reason));
  CHECK(!word.relock(0, 5, rise + 1, 77, reason));
  CHECK(reason.find("realigns link 5 at offset -3, not 7") != std::string::npos);
  CHECK(realigned_slots(word) == std::vector<long>{rise});

  // A relock that one design relock moved is not taken again by the next slot
  roc::Model twice(roc::parse_scenario_text(text));
  CHECK(twice.relock(0, 5, rise + 1, 67, reason));
  CHECK(!twice.relock(0, 5, rise + 2, 67, reason));
}

// Which slot a rise relocks in depends on the phase labels of the receiver, so the trained delay
// of the design sets them where the scenario gives no bit_offset. From phase 3 the 7-bit move
// rises at phase 0, earlier in the slot, and relocks one slot after the start of frame 2.
TEST_CASE(correction_trained_delay_sets_phase) {
  std::string text = "frames 5\nlead 20\ngap 40\nseed 7\nfault 5 0 300 360 stuck_low\nphase 5 0 361 7\n";
  for (int frame = 0; frame < 5; ++frame) text += "pattern_at 5 0 " + std::to_string(frame) + " constant 511\n";
  std::string reason;
  roc::Model model(roc::parse_scenario_text(text));
  CHECK_EQ(model.trained_phase(0, 5), 0);
  CHECK(model.trained_delay(0, 5, 73, reason));
  CHECK_EQ(model.trained_phase(0, 5), 3);
  roc::BridgeCursor cursor(model);
  CHECK(cursor.entry(0, 5, 612).event == roc::LinkEvent::none);
  CHECK(cursor.entry(0, 5, 613).event == roc::LinkEvent::realigned);
  CHECK(model.relock(0, 5, 613, 70, reason));

  roc::Model given(roc::parse_scenario_text(text + "bit_offset 5 0 3\n"));
  CHECK(!given.trained_delay(0, 5, 74, reason));
  CHECK(given.trained_delay(0, 5, 83, reason));
  CHECK_EQ(given.trained_phase(0, 5), 3);
}

// A move of 9.375 bits that the design reads as a whole word keeps lock one word late. The
// dropout before it left the link unconfirmed, so the next frame start takes its rise one slot
// late.
TEST_CASE(correction_move_read) {
  const std::string text = "frames 5\nlead 20\ngap 40\nseed 7\njitter 100\nfault 5 0 300 360 stuck_low\n"
                           "phase 5 0 361 9.375\n";
  roc::Model model(roc::parse_scenario_text(text));
  std::string reason;
  CHECK(!model.move_read(0, 5, 361, 8, reason));
  CHECK(reason.find("does not read as 8") != std::string::npos);
  CHECK(!model.move_read(0, 5, 100, 9, reason));
  CHECK(reason.find("no move at slot 100") != std::string::npos);
  CHECK(model.move_read(0, 5, 361, 10, reason));
  for (int frame = 2; frame < 5; ++frame) {
    CHECK_EQ(model.frames(0)[frame].present, roc::kAllLinks);
    CHECK_EQ(model.frames(0)[frame].select[5], 1);
  }
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 0)[5 * 16]), roc::pixel_value(7, 0, 4, 5, 0));
  CHECK(model.move_read(0, 5, 361, 9, reason));
  CHECK_EQ(model.frames(0)[4].present, roc::kAllLinks);
}

namespace {

std::string all_links(const std::string& directive, const std::string& rest) {
  std::string text;
  for (int link = 0; link < roc::kLinks; ++link) text += directive + " " + std::to_string(link) + " " + rest + "\n";
  return text;
}

std::string bit_offsets() {
  std::string text;
  for (int link = 0; link < roc::kLinks; ++link)
    text += "bit_offset " + std::to_string(link) + " 0 " + std::to_string(link % 10) + "\n";
  return text;
}

}  // namespace

// Link 3 moves by a whole word inside frame 1 and keeps lock. The held line gives one IDLE slot,
// which is a loss of signal. With gaps the next frame start takes the link one slot late, without
// gaps it is sent with its unconfirmed bit and every pixel one slot off.
TEST_CASE(correction_kept_lock_word_move) {
  constexpr std::uint64_t seed = 23;
  unsigned word = 60;
  while (roc::pixel_value(seed, 0, 1, 3, word) & 1u) ++word;  // a held 0 reads as IDLE

  for (int gap : {40, 0}) {
    const long first = 20 + 256 + gap;
    const long moved = first + word + 1;
    const std::string text = "frames 5\nlead 20\nseed 23\ngap " + std::to_string(gap) + "\nphase 3 0 " +
                             std::to_string(moved) + " 10\n";
    const roc::Model model(roc::parse_scenario_text(text));
    roc::BridgeCursor cursor(model);
    CHECK_EQ(cursor.entry(0, 3, moved).kind, roc::SlotKind::idle);
    CHECK_EQ(cursor.entry(0, 3, moved + 1).kind, roc::SlotKind::pixel);
    CHECK_EQ(model.read_offset(0, 3, moved + 1), 0);

    const auto& frames = model.frames(0);
    CHECK_EQ(frames.size(), std::size_t{5});
    CHECK_EQ(frames[1].present, 0xFFF7);
    for (int frame = 2; frame < 5; ++frame) {
      CHECK_EQ(frames[frame].present, roc::kAllLinks);
      CHECK_EQ(frames[frame].select[3], gap == 0 ? 0 : 1);
      CHECK_EQ(frames[frame].unconfirmed, gap == 0 ? 0x0008 : 0);
    }
    const unsigned expected = gap == 0 ? roc::pixel_value(seed, 0, 3, 3, 255) : roc::pixel_value(seed, 0, 4, 3, 0);
    CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 0)[3 * 16]), expected);
    CHECK_EQ(static_cast<unsigned>(model.lane_frame(0, 4, 0, false)[11]), gap == 0 ? 0x08u : 0u);
  }
}

// Link 6 sends frames 1 and 2 one slot late without a loss of lock. It does not rise at the start
// of frame 1, so it is absent and unconfirmed from that start, and frame 2 corrects it.
TEST_CASE(correction_start_without_rise) {
  const auto kind_of = [](int link, long slot) {
    const long late = link == 6 ? 1 : 0;
    const bool pixel = (slot >= 4 && slot < 260) || (slot >= 300 + late && slot < 556 + late) ||
                       (slot >= 600 + late && slot < 856 + late);
    return pixel ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto never = [](int, long) { return false; };
  roc::FrameAligner aligner(16, 3);
  step_slots(aligner, kind_of, never, 0, 299);
  CHECK_EQ(aligner.unconfirmed(), 0);
  step_slots(aligner, kind_of, never, 300, 300);
  CHECK(aligner.in_frame());
  CHECK_EQ(aligner.unconfirmed(), 0x0040);
  step_slots(aligner, kind_of, never, 301, 900);

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{3});
  CHECK_EQ(records[1].present, 0xFFBF);
  CHECK_EQ(records[2].start, 600L);
  CHECK_EQ(records[2].present, roc::kAllLinks);
  CHECK_EQ(records[2].select[6], 1);
  CHECK_EQ(records[2].unconfirmed, 0);
}

// Every link reads start-bit errors from slot 7600 and returns 7 bits late at 7700, 550 slots
// before the end of frame 1, with 40-word gaps. The errors show no rise, so the links lose lock
// and are still searching at the end of frame 1. Frame 2 starts provisionally in the first slot
// after it and runs to its end without them. Frame 3 starts there as well and gives way to the
// links' own rise, two periods and one slot after frame 1, which restarts it with the same number.
// No frame number moves.
TEST_CASE(correction_provisional_abandoned) {
  const std::string text = "matrix 64\nframes 5\nlead 20\ngap 40\nseed 17\n" + bit_offsets() +
                           all_links("fault", "0 7600 7699 start_error") + "phase all 0 7700 7\n";
  const roc::Model model(roc::parse_scenario_text(text));
  const auto& frames = model.frames(0);
  CHECK_EQ(frames.size(), std::size_t{5});
  for (int frame = 0; frame < 5 && frame < static_cast<int>(frames.size()); ++frame) {
    CHECK_EQ(frames[frame].number, frame);
    CHECK_EQ(frames[frame].asic_frame, frame);
  }
  if (frames.size() != 5) return;
  CHECK_EQ(frames[1].present, 0);
  CHECK_EQ(frames[2].start, 8252L);
  CHECK_EQ(frames[2].abandoned, -1L);
  CHECK_EQ(frames[2].present, 0);
  CHECK_EQ(frames[3].abandoned, 12348L);
  CHECK_EQ(frames[3].start, model.scenario().frame_slot(0, 3) + 1);
  CHECK_EQ(frames[4].start, model.scenario().frame_slot(0, 4) + 1);
  for (int frame = 3; frame < 5; ++frame) {
    CHECK_EQ(frames[frame].present, roc::kAllLinks);
    CHECK_EQ(frames[frame].unconfirmed, 0);
  }
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 0)[0]), roc::pixel_value(17, 0, 4, 0, 0));
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 4, 127)[8 * 64 - 1]), roc::pixel_value(17, 0, 4, 15, 0));
}

// Without gaps a common dropout leaves no confirmed link, and the frames still start in the first
// slot after each end. With lock kept through the dropout every later frame is present and
// unconfirmed. After a 7-bit move the rise at the return follows the dropout and is only noted.
// The old phases read start-bit errors, so every link loses lock. The noted phase reads a start
// bit in the 16 slots after the note, so every link relocks there 17 slots after its rise, one
// word late because 3 bits back is nearer than 7 on, still inside frame 2. Frames 3 to 7 are
// present and unconfirmed, as without the move.
TEST_CASE(correction_gapless_common_dropout) {
  const std::string text = "frames 8\nlead 20\ngap 0\nseed 19\n" + bit_offsets() + all_links("fault", "0 600 699 stuck_low");
  const roc::Model kept(roc::parse_scenario_text(text));
  const roc::Model moved(roc::parse_scenario_text(text + "phase all 0 700 7\n"));
  for (const roc::Model* model : {&kept, &moved}) {
    const auto& frames = model->frames(0);
    const int back = 3;
    CHECK_EQ(frames.size(), std::size_t{8});
    for (int frame = 0; frame < 8; ++frame) {
      CHECK_EQ(frames[frame].number, frame);
      CHECK_EQ(frames[frame].start, 20L + 256 * frame);
      CHECK_EQ(frames[frame].present, frame == 2 || (frame > 2 && frame < back) ? 0 : roc::kAllLinks);
      CHECK_EQ(frames[frame].unconfirmed, frame < back ? 0 : roc::kAllLinks);
    }
    const unsigned expected = model == &kept ? roc::pixel_value(19, 0, 7, 0, 0) : roc::pixel_value(19, 0, 6, 0, 255);
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, 7, 0)[0]), expected);
  }
}

// Every link is LOST across the end of frame 1, so frame 2 starts provisionally in the slot after
// it and restarts at the rise in slot 596, one period after frame 1. A restart is a start at a
// rise. Link 9 rises at the provisional start, which confirms no link without a gap before it, and
// shows no rise at the restart, so it is absent and stays unconfirmed. Link 6 sends PIXEL from slot 567 on without a rise near the restart and
// is absent as well. Frame 3 confirms both again.
TEST_CASE(correction_restart_needs_rise) {
  const auto kind_of = [](int link, long slot) {
    if (link == 9) {
      if (slot >= 546 && slot < 555) return roc::SlotKind::lost;
      if (slot == 555) return roc::SlotKind::idle;
      if (slot >= 556 && slot < 596) return roc::SlotKind::pixel;
    } else if (slot >= 546 && slot <= 566) {
      return roc::SlotKind::lost;
    } else if (link == 6 && slot > 566 && slot < 596) {
      return roc::SlotKind::pixel;
    }
    const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 300 && slot < 546) || (slot >= 596 && slot < 852) ||
                          (slot >= 892 && slot < 1148);
    return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto realigned_at = [](int link, long slot) { return link != 9 && slot == 566; };
  roc::FrameAligner aligner(16, 4);
  step_slots(aligner, kind_of, realigned_at, 0, 556);
  CHECK(aligner.provisional());
  CHECK_EQ(aligner.unconfirmed(), roc::kAllLinks);
  step_slots(aligner, kind_of, realigned_at, 557, 596);
  CHECK(!aligner.provisional());
  CHECK_EQ(aligner.unconfirmed(), 0x0240);
  step_slots(aligner, kind_of, realigned_at, 597, 1200);

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{4});
  if (records.size() != 4) return;
  CHECK_EQ(records[1].present, 0);
  CHECK_EQ(records[2].number, 2);
  CHECK_EQ(records[2].start, 596L);
  CHECK_EQ(records[2].abandoned, 556L);
  CHECK_EQ(records[2].present, 0xFDBF);
  CHECK_EQ(records[2].unconfirmed, 0);
  CHECK_EQ(records[3].number, 3);
  CHECK_EQ(records[3].present, roc::kAllLinks);
  CHECK_EQ(records[3].unconfirmed, 0);
}

// Frame 1 starts provisionally after the common loss at the end of frame 0, so the period is 256
// slots until a restart moves it. The links' rise at slot 300 is 40 slots off that grid and does
// not restart the frame, which keeps its start and number and runs on without the links. The
// links are PIXEL and unconfirmed at its end, so frame 2 starts provisionally right after it at
// 516. Their gap at 556 comes exactly one frame after their rise, so the rise at 700 restarts
// frame 2 off the grid. Such a restart keeps its number, because the period is not the ASICs'.
TEST_CASE(correction_restart_sets_period) {
  const auto kind_of = [](int, long slot) {
    if (slot >= 250 && slot <= 270) return roc::SlotKind::lost;
    const bool in_frame = (slot >= 4 && slot < 250) || (slot >= 300 && slot < 556) || (slot >= 700 && slot < 956) ||
                          (slot >= 996 && slot < 1252);
    return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto realigned_at = [](int, long slot) { return slot == 270; };
  roc::FrameAligner aligner(16, 5);
  step_slots(aligner, kind_of, realigned_at, 0, 1300);

  const auto& records = aligner.records();
  const long starts[] = {4, 260, 700, 996};
  CHECK_EQ(records.size(), std::size_t{4});
  if (records.size() != 4) return;
  for (int frame = 1; frame < 4; ++frame) {
    CHECK_EQ(records[frame].number, frame);
    CHECK_EQ(records[frame].start, starts[frame]);
    CHECK_EQ(records[frame].abandoned, frame == 2 ? 516L : -1L);
    CHECK_EQ(records[frame].present, frame < 2 ? 0 : roc::kAllLinks);
    CHECK_EQ(records[frame].unconfirmed, 0);
  }

  // A restart in the last slot of the provisional frame is on that grid and moves the period to
  // 511 slots. The next start, 511 slots after the restart, is then one frame on, not two.
  const auto moved_kind = [](int, long slot) {
    if (slot >= 250 && slot <= 261) return roc::SlotKind::lost;
    const bool in_frame = (slot >= 4 && slot < 250) || (slot >= 515 && slot < 771) || (slot >= 1026 && slot < 1282);
    return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto moved_realigned = [](int, long) { return false; };
  roc::FrameAligner moved(16, 4);
  step_slots(moved, moved_kind, moved_realigned, 0, 1400);
  const auto& restarted = moved.records();
  CHECK_EQ(restarted.size(), std::size_t{3});
  if (restarted.size() != 3) return;
  CHECK_EQ(restarted[1].number, 1);
  CHECK_EQ(restarted[1].start, 515L);
  CHECK_EQ(restarted[1].abandoned, 260L);
  CHECK_EQ(restarted[2].start, 1026L);
  CHECK_EQ(restarted[2].number, 2);
}

// Link 6 relocks at its own rise one slot ahead of the others. The PIXEL entry with the realigned
// event is a rise although the entry before it is LOST, so frame 1 takes the link one slot early.
TEST_CASE(correction_rise_relock_early) {
  const auto kind_of = [](int link, long slot) {
    if (link == 6 && slot >= 200 && slot < 299) return roc::SlotKind::lost;
    if (link == 6 && slot >= 299 && slot < 555) return roc::SlotKind::pixel;
    const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 300 && slot < 556);
    return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto realigned_at = [](int link, long slot) { return link == 6 && slot == 299; };
  const roc::FrameAligner aligner = run(kind_of, realigned_at, 600);
  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{2});
  CHECK_EQ(records[0].present, 0xFFBF);
  CHECK_EQ(records[1].start, 300L);
  CHECK_EQ(records[1].present, roc::kAllLinks);
  CHECK_EQ(records[1].select[6], -1);
  CHECK_EQ(records[1].unconfirmed, 0);
}

// Frames of 256 slots with 40-slot gaps, so the period is 296. Every link is LOST from slot 540
// to 570, across the end of frame 1, and is realigned at 570. Frame 2 starts provisionally at 556,
// and its number belongs to the grid slot 596. With a gap after frame 0 any rise restarts it up to
// 147 slots after 596, counted from 596 and not from 556. From 148 slots on frame 2 ends at the
// rise with every link absent and frame 3 starts there. A frame that reaches the ASICs' frame at
// 892 without a gap is sent unconfirmed.
TEST_CASE(correction_restart_on_grid) {
  const auto frames_with_rise = [](long rise) {
    const auto kind_of = [rise](int, long slot) {
      if (slot >= 540 && slot <= 570) return roc::SlotKind::lost;
      if (slot > 570 && slot < 892) return slot >= rise && slot < rise + 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
      const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 300 && slot < 556) || (slot >= 892 && slot < 1148);
      return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    const auto realigned_at = [](int, long slot) { return slot == 570; };
    roc::FrameAligner aligner(16, 5);
    step_slots(aligner, kind_of, realigned_at, 0, 1500);
    return aligner.records();
  };

  for (long rise : {580L, 594L, 595L, 596L, 597L, 598L, 620L, 704L, 743L, 744L, 800L}) {
    const bool restarts = rise - 596 < 148;
    const auto records = frames_with_rise(rise);
    const std::size_t risen = restarts ? 2 : 3;
    CHECK(records.size() > risen);
    if (records.size() <= risen) continue;
    const roc::FrameRecord& record = records[risen];
    CHECK_EQ(record.number, static_cast<int>(risen));
    CHECK_EQ(record.start, rise);
    CHECK_EQ(record.abandoned, restarts ? 556L : -1L);
    CHECK_EQ(record.present, roc::kAllLinks);
    CHECK_EQ(record.unconfirmed, rise + 256 >= 892 ? roc::kAllLinks : 0);
    CHECK_EQ(records[2].number, 2);
    if (!restarts) CHECK_EQ(records[2].present, 0);
  }
}

// Without gaps the period is the frame length, so the return of every link from a common dropout
// across the start of frame 2 never restarts it. The relock at the rise comes 14 slots into the
// provisional frame, which keeps its start, and the links join it with their unconfirmed bit.
TEST_CASE(correction_gapless_no_restart) {
  const auto kind_of = [](int, long slot) {
    if (slot >= 500 && slot < 530) return roc::SlotKind::lost;
    return slot >= 4 && slot < 4 + 4 * 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  const auto realigned_at = [](int, long slot) { return slot == 530; };
  roc::FrameAligner aligner(16, 4);
  step_slots(aligner, kind_of, realigned_at, 0, 540);
  CHECK(aligner.provisional());
  step_slots(aligner, kind_of, realigned_at, 541, 1100);

  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{4});
  for (int frame = 0; frame < 4 && frame < static_cast<int>(records.size()); ++frame) {
    CHECK_EQ(records[frame].number, frame);
    CHECK_EQ(records[frame].start, 4L + 256 * frame);
    CHECK_EQ(records[frame].abandoned, -1L);
  }
  CHECK_EQ(records[2].present, 0);
  CHECK_EQ(records[3].present, roc::kAllLinks);
  CHECK_EQ(records[3].unconfirmed, roc::kAllLinks);
}

// SET FRAME PERIOD

// Without gaps and with the period set to one frame, every link is stuck low from 64 slots before
// the start of frame 1 to 36 slots after it. Frame 1 is forced on the grid with every link absent,
// and the return inside it restarts nothing. With no move frames 2 and 3 follow on the grid with
// every link present and unconfirmed. After a move of 7 bits the old phases read start-bit errors,
// so every link loses lock. It relocks at the phase noted at the return 17 slots after its rise,
// one word late and still inside frame 1, so frames 2 to 5 are present and unconfirmed.
TEST_CASE(correction_period_gapless_dropout) {
  const std::string text = "lead 20\ngap 0\nseed 19\nframe_period 256\n" + bit_offsets() +
                           all_links("fault", "0 212 311 stuck_low");
  const roc::Model kept(roc::parse_scenario_text("frames 4\n" + text));
  const roc::Model moved(roc::parse_scenario_text("frames 6\n" + text + "phase all 0 312 7\n"));
  for (const roc::Model* model : {&kept, &moved}) {
    const std::size_t count = model == &kept ? 4 : 6;
    const int back = 2;
    const auto& frames = model->frames(0);
    CHECK_EQ(frames.size(), count);
    if (frames.size() != count) return;
    for (int frame = 0; frame < static_cast<int>(count); ++frame) {
      CHECK_EQ(frames[frame].number, frame);
      CHECK_EQ(frames[frame].start, 20L + 256 * frame);
      CHECK_EQ(frames[frame].asic_frame, frame);
      CHECK_EQ(frames[frame].abandoned, -1L);
      CHECK_EQ(frames[frame].present, frame < back ? 0 : roc::kAllLinks);
      CHECK_EQ(frames[frame].unconfirmed, frame < back ? 0 : roc::kAllLinks);
    }
    const unsigned expected = model == &kept ? roc::pixel_value(19, 0, 3, 0, 0) : roc::pixel_value(19, 0, 2, 0, 255);
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, back + 1, 0)[0]), expected);
  }
}

// The same dropout with the period measured is the shift that a set period removes. Frame 1 is the
// second start of the train, so no period is known and nothing holds it to a grid. It starts at
// the return, 36 slots late, and carries the words 36 on of every link. The period then counts the
// dropout as a gap, and frame 2 follows frame 1 without one, so both are sent unconfirmed.
TEST_CASE(correction_measured_period_gapless_shift) {
  const std::string text = "frames 4\nlead 20\ngap 0\nseed 19\n" + bit_offsets() + all_links("fault", "0 212 311 stuck_low");
  const roc::Model model(roc::parse_scenario_text(text));
  const auto& frames = model.frames(0);
  CHECK(frames.size() >= std::size_t{3});
  if (frames.size() < 3) return;
  CHECK_EQ(frames[1].number, 1);
  CHECK_EQ(frames[1].start, 312L);
  CHECK_EQ(frames[1].present, roc::kAllLinks);
  CHECK_EQ(frames[1].unconfirmed, roc::kAllLinks);
  CHECK_EQ(frames[2].start, 568L);
  CHECK_EQ(frames[2].unconfirmed, roc::kAllLinks);
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 1, 0)[0]), roc::pixel_value(19, 0, 1, 0, 36));
}

// With 40-word gaps and the period set to 296 slots, the same dropout forces frame 1 on the grid
// between frames, with every link absent. Without a move the next start is at the links' rise and
// confirms every link. After the 7-bit move the rise at the return is only noted and the old
// phases read start-bit errors, so every link loses lock. It relocks one word late at the noted
// phase 17 slots after its rise, inside frame 1, and frames 2 to 5 start on the grid and confirm
// every link, with its entries taken one slot later.
TEST_CASE(correction_period_dropout_with_gaps) {
  const std::string text = "lead 20\ngap 40\nseed 19\nframe_period 296\n" + bit_offsets() +
                           all_links("fault", "0 252 351 stuck_low");
  const roc::Model kept(roc::parse_scenario_text("frames 4\n" + text));
  const roc::Model moved(roc::parse_scenario_text("frames 6\n" + text + "phase all 0 352 7\n"));
  for (const roc::Model* model : {&kept, &moved}) {
    const std::size_t count = model == &kept ? 4 : 6;
    const int back = 2;
    const auto& frames = model->frames(0);
    CHECK_EQ(frames.size(), count);
    if (frames.size() != count) return;
    for (int frame = 0; frame < static_cast<int>(count); ++frame) {
      CHECK_EQ(frames[frame].number, frame);
      CHECK_EQ(frames[frame].start, 20L + 296 * frame);
      CHECK_EQ(frames[frame].abandoned, -1L);
      CHECK_EQ(frames[frame].present, frame < back ? 0 : roc::kAllLinks);
      CHECK_EQ(frames[frame].unconfirmed, 0);
    }
    for (int frame = back; frame < static_cast<int>(count); ++frame)
      for (int link = 0; link < roc::kLinks; ++link) CHECK_EQ(frames[frame].select[link], model == &kept ? 0 : 1);
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, back + 1, 0)[0]), roc::pixel_value(19, 0, back + 1, 0, 0));
  }
}

// Every link is stuck low from the gap before frame 2 to the gap before frame 4, so no link shows
// frames 2 and 3. With the period set both are forced on the grid with every link absent, and
// frame 4 starts at the links' rise with its own number. Measured, the two frames are counted from
// the slots and never start.
TEST_CASE(correction_period_forced_in_gap) {
  const std::string text = "frames 5\nlead 20\ngap 40\nseed 29\n" + all_links("fault", "0 580 1190 stuck_low");
  const roc::Model set(roc::parse_scenario_text(text + "frame_period 296\n"));
  const auto& frames = set.frames(0);
  CHECK_EQ(frames.size(), std::size_t{5});
  for (int frame = 0; frame < 5 && frame < static_cast<int>(frames.size()); ++frame) {
    CHECK_EQ(frames[frame].number, frame);
    CHECK_EQ(frames[frame].start, 20L + 296 * frame);
    CHECK_EQ(frames[frame].asic_frame, frame);
    CHECK_EQ(frames[frame].present, frame == 2 || frame == 3 ? 0 : roc::kAllLinks);
    CHECK_EQ(frames[frame].unconfirmed, 0);
  }
  CHECK_EQ(static_cast<unsigned>(set.image_row(0, 4, 0)[0]), roc::pixel_value(29, 0, 4, 0, 0));

  const roc::Model measured(roc::parse_scenario_text(text));
  const auto& seen = measured.frames(0);
  CHECK_EQ(seen.size(), std::size_t{3});
  if (seen.size() != 3) return;
  CHECK_EQ(seen[2].number, 4);
  CHECK_EQ(seen[2].start, 1204L);
}

// No link shows frame 0, so the first start of the train is ASIC frame 1 and every number is one
// behind. With the period set, the last number is forced on the grid after the end of the readout,
// every link absent, and the train ends with it.
TEST_CASE(correction_period_forced_after_readout) {
  const std::string text = "frames 4\nlead 20\ngap 40\nseed 29\n" + all_links("fault", "0 0 290 stuck_low");
  const roc::Model set(roc::parse_scenario_text(text + "frame_period 296\n"));
  const auto& frames = set.frames(0);
  CHECK_EQ(frames.size(), std::size_t{4});
  if (frames.size() != 4) return;
  for (int frame = 0; frame < 4; ++frame) {
    CHECK_EQ(frames[frame].number, frame);
    CHECK_EQ(frames[frame].start, 316L + 296 * frame);
    CHECK_EQ(frames[frame].present, frame < 3 ? roc::kAllLinks : 0);
  }
  CHECK(frames[3].start > set.stream().train_slots(0));
  CHECK_EQ(roc::Model(roc::parse_scenario_text(text)).frames(0).size(), std::size_t{3});
}

// Every link moves a whole word late in the gap before frame 2 and keeps lock, so nothing marks the
// move. Frame 2 is forced on the grid, where every link is IDLE, and the links' rise in the next
// slot restarts it and confirms them in place. Each later frame goes the same way, one slot after
// its grid slot, and no frame is lost. Measured, frame 2 starts at the rise.
TEST_CASE(correction_period_word_late) {
  const std::string text = "frames 5\nlead 20\ngap 40\nseed 23\nphase all 0 590 10\n";
  const roc::Model set(roc::parse_scenario_text(text + "frame_period 296\n"));
  const roc::Model measured(roc::parse_scenario_text(text));
  for (const roc::Model* model : {&set, &measured}) {
    const auto& frames = model->frames(0);
    CHECK_EQ(frames.size(), std::size_t{5});
    if (frames.size() != 5) return;
    for (int frame = 2; frame < 5; ++frame) {
      const long grid = 20L + 296 * frame;
      CHECK_EQ(frames[frame].number, frame);
      CHECK_EQ(frames[frame].start, grid + 1);
      CHECK_EQ(frames[frame].abandoned, model == &set ? grid : -1L);
      CHECK_EQ(frames[frame].present, roc::kAllLinks);
      CHECK_EQ(frames[frame].unconfirmed, 0);
      CHECK_EQ(frames[frame].select[7], 0);
    }
    CHECK_EQ(static_cast<unsigned>(model->image_row(0, 4, 0)[0]), roc::pixel_value(23, 0, 4, 0, 0));
  }
}

// Frames of 256 slots from slot 4 with the period set to 296. Every link sends frame 1 from slot
// 300 + shift. One slot early or on the grid, the rise starts the frame. One slot late, the start
// forced at 300 finds every link IDLE and the rise restarts it. Farther off, the rise starts
// nothing and the forced frame runs on without the links. A period below one frame is measured.
TEST_CASE(correction_period_rise_off_grid) {
  const auto records_with = [](long shift, long period) {
    const auto kind_of = [shift](int, long slot) {
      const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 300 + shift && slot < 556 + shift) ||
                            (slot >= 596 && slot < 852);
      return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    roc::FrameAligner aligner(16, 3, period);
    step_slots(aligner, kind_of, [](int, long) { return false; }, 0, 300);
    const bool provisional = aligner.provisional();
    step_slots(aligner, kind_of, [](int, long) { return false; }, 301, 900);
    return std::make_pair(provisional, aligner.records());
  };

  for (long shift : {-1L, 0L, 1L, -2L, 2L, 10L}) {
    const auto [provisional, records] = records_with(shift, 296);
    CHECK_EQ(records.size(), std::size_t{3});
    if (records.size() != 3) continue;
    const bool near = shift >= -1 && shift <= 1;
    CHECK_EQ(provisional, !near || shift == 1);
    CHECK_EQ(records[1].number, 1);
    CHECK_EQ(records[1].start, shift == 1 ? 301L : near ? 300L + shift : 300L);
    CHECK_EQ(records[1].abandoned, shift == 1 ? 300L : -1L);
    CHECK_EQ(records[1].present, near ? roc::kAllLinks : 0);
    CHECK_EQ(records[2].number, 2);
    CHECK_EQ(records[2].start, 596L);
    CHECK_EQ(records[2].present, roc::kAllLinks);
  }

  const auto [provisional, measured] = records_with(10, 100);
  CHECK(!provisional);
  CHECK_EQ(measured[1].start, 310L);
  CHECK_EQ(measured[1].present, roc::kAllLinks);
}

// FRAME BOUNDARIES WITHOUT A GAP

// Frames of 256 slots from slot 4 without gaps. Link 4 is IDLE in the last two slots of frame 0 and
// the first of frame 1, or link 5 moves a word late with its IDLE slot last in frame 0. The rise
// within one slot of the start of frame 1 only ends a dropout, so it moves and confirms nothing.
// The link is read at its nominal slot and sent flagged wherever it is PIXEL in every slot.
TEST_CASE(correction_no_gap_rise_at_boundary) {
  for (const bool slipped : {false, true}) {
    const int moved = slipped ? 5 : 4;
    const auto kind_of = [slipped, moved](int link, long slot) {
      const long end = link == moved && slipped ? 4 + 4 * 256 + 1 : 4 + 4 * 256;
      if (link == moved && (slipped ? slot == 259 : slot >= 258 && slot <= 260)) return roc::SlotKind::idle;
      return slot >= 4 && slot < end ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    const roc::FrameAligner aligner = run(kind_of, [](int, long) { return false; }, 1100, 4);
    const auto& records = aligner.records();
    CHECK_EQ(records.size(), std::size_t{4});
    if (records.size() != 4) continue;
    const std::uint16_t others = static_cast<std::uint16_t>(roc::kAllLinks & ~(1u << moved));
    CHECK_EQ(records[0].present, others);
    CHECK_EQ(records[1].present, slipped ? roc::kAllLinks : others);
    for (int frame = 1; frame < 4; ++frame) {
      CHECK_EQ(records[frame].start, 4L + 256 * frame);
      CHECK_EQ(records[frame].select[moved], 0);
      CHECK_EQ(records[frame].unconfirmed, records[frame].present & (1u << moved));
    }
    CHECK_EQ(records[3].present, roc::kAllLinks);
  }
}

// Every link is IDLE from 3 slots before the start of frame 2 to 6 slots into it, with the period
// measured. Frame 1 ends with no link PIXEL, which is no legal traffic, so frame 2 is forced on the
// grid with every link absent. Without gaps the return off the grid restarts nothing, and frame 3
// follows with every link flagged. With gaps the return 6 slots after the grid slot could be the
// start after a longer gap, so it restarts frame 2 there. The gap after the ASICs' frame falls
// inside it, so its links are still absent, and the rise of frame 3 on the grid confirms them.
TEST_CASE(correction_common_dropout_keeps_grid) {
  for (const long gap : {0L, 40L}) {
    const long period = 256 + gap;
    const long second = 4 + 2 * period;
    const auto kind_of = [gap, period, second](int, long slot) {
      if (slot >= second - gap - 3 && slot <= second + 5) return roc::SlotKind::idle;
      const long offset = slot - 4;
      const bool in_frame = offset >= 0 && offset < 4 * period && offset % period < 256;
      return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    const roc::FrameAligner aligner = run(kind_of, [](int, long) { return false; }, 4 * period + 100, 4);
    const auto& records = aligner.records();
    CHECK_EQ(records.size(), std::size_t{4});
    if (records.size() != 4) continue;
    for (int frame = 0; frame < 4; ++frame) {
      const bool restarted = gap != 0 && frame == 2;
      CHECK_EQ(records[frame].number, frame);
      CHECK_EQ(records[frame].start, restarted ? second + 6 : 4 + period * frame);
      CHECK_EQ(records[frame].abandoned, restarted ? second : -1L);
    }
    CHECK_EQ(records[1].present, 0);
    CHECK_EQ(records[2].present, 0);
    CHECK_EQ(records[3].present, roc::kAllLinks);
    CHECK_EQ(records[3].unconfirmed, gap == 0 ? roc::kAllLinks : 0);
  }
}

// Frames of 256 slots from slot 12 with gaps of 11, so P is 267, and a longer gap before frame 3.
// Every link is IDLE in slot 801, the last of frame 2, so frame 3 is forced at 813 inside that gap
// and must restart at the rise of the ASICs' frame 3. Every later frame then starts with the
// ASICs' frame, confirmed and with its own number.
TEST_CASE(correction_longer_gap_after_dropout) {
  for (const long third : {818L, 863L}) {
    const auto start_of = [third](long frame) { return longer_gap_start(third, frame); };
    const auto kind_of = longer_gap_kind(third, 32);
    roc::FrameAligner aligner(16, 32);
    step_slots(aligner, kind_of, [](int, long) { return false; }, 0, start_of(31) + 300);
    const auto& records = aligner.records();
    CHECK_EQ(records.size(), std::size_t{32});
    for (int frame = 0; frame < 32 && frame < static_cast<int>(records.size()); ++frame) {
      CHECK_EQ(records[frame].number, frame);
      CHECK_EQ(records[frame].start, start_of(frame));
      CHECK_EQ(records[frame].abandoned, frame == 3 ? 813L : -1L);
      CHECK_EQ(records[frame].present, frame == 2 ? 0 : roc::kAllLinks);
      CHECK_EQ(records[frame].unconfirmed, 0);
    }
  }

  // The testbench scenarios of the same input, each image cut from the ASIC frame of its number
  for (const char* name : {"tb_gap_longer_after_dropout.scn", "tb_gap_much_longer_after_dropout.scn"}) {
    const auto model = load_case(name);
    const auto& frames = model->frames(0);
    CHECK_EQ(frames.size(), std::size_t{32});
    for (const roc::FrameRecord& record : frames) {
      CHECK_EQ(record.asic_frame, record.number);
      CHECK_EQ(record.present, record.number == 2 ? 0 : roc::kAllLinks);
      CHECK_EQ(record.unconfirmed, 0);
    }
  }
}

// Gaps of 40 words, so P is 296 and S is frame 1 at slot 300. Every link is LOST from slot 540 and
// realigned at `back`, then IDLE up to its rise and PIXEL for 256 slots. Frame 2 starts
// provisionally at 556. When the links stay LOST through it, frame 3 starts provisionally at 812
// as well. A rise restarts the provisional frame at every phase D mod P, 150 and 250 included,
// while it comes less than P / 2 after the grid slot of the frame's number, 596 for frame 2 and
// 852 for frame 3. A later rise ends the provisional frame with every link absent and starts the
// next number there.
TEST_CASE(correction_restart_anywhere_with_gaps) {
  const auto records_with = [](long back, long rise) {
    const auto kind_of = [back, rise](int, long slot) {
      if (slot >= 540 && slot <= back) return roc::SlotKind::lost;
      if (slot > back) return slot >= rise && slot < rise + 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
      const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 300 && slot < 556);
      return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    const auto realigned_at = [back](int, long slot) { return slot == back; };
    roc::FrameAligner aligner(16, 6);
    step_slots(aligner, kind_of, realigned_at, 0, 1700);
    return aligner.records();
  };

  struct Rise {
    long back;
    long slot;
    long provisional;
    int number;
  };
  const Rise rises[] = {
      {570, 580, 556, 2},  {570, 600, 556, 2},  {570, 650, 556, 2}, {570, 746, 556, 3},
      {570, 800, 556, 3},  {830, 846, 812, 3},  {830, 900, 812, 3}, {830, 999, 812, 3},
      {830, 1000, 812, 4}, {830, 1050, 812, 4},
  };
  for (const Rise& rise : rises) {
    const auto records = records_with(rise.back, rise.slot);
    const roc::FrameRecord* risen = nullptr;
    const roc::FrameRecord* provisional = nullptr;
    for (const roc::FrameRecord& record : records) {
      if (record.start == rise.slot) risen = &record;
      if (record.start == rise.provisional) provisional = &record;
    }
    CHECK(risen != nullptr);
    if (risen == nullptr) continue;
    const bool restarted = rise.number == (rise.provisional == 556 ? 2 : 3);
    CHECK_EQ(risen->number, rise.number);
    CHECK_EQ(risen->abandoned, restarted ? rise.provisional : -1L);
    CHECK_EQ(risen->present, roc::kAllLinks);
    CHECK_EQ(risen->unconfirmed, 0);
    CHECK_EQ(provisional == nullptr, restarted);
    if (provisional == nullptr) continue;
    CHECK_EQ(provisional->number, rise.number - 1);
    CHECK_EQ(provisional->present, 0);
  }

  // A first gap of one slot is taken as none, so a rise off the grid leaves the provisional frame
  // running. Two slots are a gap, and the same rise restarts it.
  for (const long gap : {1L, 2L}) {
    const long period = 256 + gap;
    const long first = 4 + period;
    const long back = first + 270;
    const long rise = first + 296;
    const auto kind_of = [first, back, rise](int, long slot) {
      if (slot >= first + 240 && slot <= back) return roc::SlotKind::lost;
      if (slot > back) return slot >= rise && slot < rise + 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
      const bool in_frame = (slot >= 4 && slot < 260) || (slot >= first && slot < first + 256);
      return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
    };
    const auto realigned_at = [back](int, long slot) { return slot == back; };
    roc::FrameAligner aligner(16, 4);
    step_slots(aligner, kind_of, realigned_at, 0, first + 1100);
    const auto& records = aligner.records();
    CHECK(records.size() >= std::size_t{3});
    if (records.size() < 3) continue;
    const bool restarts = gap == 2;
    CHECK_EQ(records[1].start, first);
    CHECK_EQ(records[2].number, 2);
    CHECK_EQ(records[2].start, restarts ? rise : first + 256);
    CHECK_EQ(records[2].abandoned, restarts ? first + 256 : -1L);
    CHECK_EQ(records[2].present, restarts ? roc::kAllLinks : 0);
  }
}

// The input of correction_longer_gap_after_dropout with FRAME_PERIOD at 267. A set period holds
// every start to the grid, so the rise of the ASICs' frame 3 off it restarts nothing, and frame 3
// stays at 813 with every link absent.
TEST_CASE(correction_period_longer_gap_no_restart) {
  for (const long third : {818L, 863L}) {
    const auto start_of = [third](long frame) { return longer_gap_start(third, frame); };
    const auto kind_of = longer_gap_kind(third, 6);
    roc::FrameAligner aligner(16, 6, 267);
    step_slots(aligner, kind_of, [](int, long) { return false; }, 0, start_of(5) + 300);
    const auto& records = aligner.records();
    CHECK(records.size() >= std::size_t{4});
    if (records.size() < 4) continue;
    CHECK_EQ(records[2].start, 546L);
    CHECK_EQ(records[2].present, 0);
    CHECK_EQ(records[3].number, 3);
    CHECK_EQ(records[3].start, 813L);
    CHECK_EQ(records[3].abandoned, -1L);
    CHECK_EQ(records[3].present, 0);
  }
}

// Every link is IDLE in the last slot of frame 1 and the first of frame 2, without gaps. Links 0
// and 1 come back in the next slot, too few to restart a frame, and the others 9 slots later. The
// start forced in the first slot after the end, by a set period or by the period measured, moves
// neither link, so frame 2 has every link absent.
TEST_CASE(correction_forced_after_end_moves_nothing) {
  const auto kind_of = [](int link, long slot) {
    if (slot >= 515 && slot <= (link < 2 ? 516 : 525)) return roc::SlotKind::idle;
    return slot >= 4 && slot < 4 + 4 * 256 ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  for (const long period : {0L, 256L}) {
    roc::FrameAligner aligner(16, 4, period);
    step_slots(aligner, kind_of, [](int, long) { return false; }, 0, 1100);
    const auto& records = aligner.records();
    CHECK_EQ(records.size(), std::size_t{4});
    if (records.size() != 4) continue;
    CHECK_EQ(records[2].start, 516L);
    CHECK_EQ(records[2].present, 0);
    CHECK_EQ(records[2].select[0], 0);
    CHECK_EQ(records[3].start, 772L);
    CHECK_EQ(records[3].present, roc::kAllLinks);
    CHECK_EQ(records[3].unconfirmed, roc::kAllLinks);
  }
}

// With the period set and no gaps, links 0 to 14 move a word late with their IDLE slot first in
// frame 2, which is forced there and restarted one slot later. Link 15 is IDLE in the last slot of
// frame 1 only. Its rise at the forced start, the slot before the restart, only ends a dropout, so
// the restart leaves it unconfirmed and absent, and frame 3 sends it flagged.
TEST_CASE(correction_restart_after_end_ignores_start_slot) {
  const auto kind_of = [](int link, long slot) {
    const long late = link < 15 && slot >= 516 ? 1 : 0;
    if (link < 15 ? slot == 516 : slot == 515) return roc::SlotKind::idle;
    return slot >= 4 + late && slot < 4 + 5 * 256 + late ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  roc::FrameAligner aligner(16, 4, 256);
  step_slots(aligner, kind_of, [](int, long) { return false; }, 0, 1100);
  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{4});
  if (records.size() != 4) return;
  CHECK_EQ(records[2].start, 517L);
  CHECK_EQ(records[2].abandoned, 516L);
  CHECK_EQ(records[2].present, 0x7FFF);
  CHECK_EQ(records[2].select[15], 0);
  CHECK_EQ(records[3].present, roc::kAllLinks);
  CHECK_EQ(records[3].unconfirmed, 0x8000);
}

// RESTART NUMBERS

namespace {

// Frames of 256 slots from slot 4 with gaps of `gap`. Every link is IDLE from the last slot of
// frame 1 to `rise`, so frame 2 is forced on the grid at 4 + 2P, and PIXEL for 256 slots from there.
std::vector<roc::FrameRecord> forced_restart(long gap, long rise, int frames) {
  const long period = 256 + gap;
  const auto kind_of = [period, rise](int, long slot) {
    if (slot >= 4 + period + 255 && slot < rise) return roc::SlotKind::idle;
    const bool in_frame = (slot >= 4 && slot < 260) || (slot >= 4 + period && slot < 4 + period + 256) ||
                          (slot >= rise && slot < rise + 256);
    return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  roc::FrameAligner aligner(16, frames);
  step_slots(aligner, kind_of, [](int, long) { return false; }, 0, rise + 700);
  return aligner.records();
}

}  // namespace

// The rise restarts the forced frame 2 up to P / 2, rounded up, less one slot after the forced
// start. From P / 2, rounded up, frame 2 ends at the rise with every link absent and frame 3 starts
// there, for an even and an odd P.
TEST_CASE(correction_restart_number_after_forced_start) {
  for (const long gap : {40L, 41L}) {
    const long period = 256 + gap;
    const long forced = 4 + 2 * period;
    const long half = (period + 1) / 2;
    for (const long distance : {half - 1, half}) {
      const auto records = forced_restart(gap, forced + distance, 5);
      const bool restarts = distance < half;
      const std::size_t risen = restarts ? 2 : 3;
      CHECK(records.size() > risen);
      if (records.size() <= risen) continue;
      CHECK_EQ(records[1].present, 0);
      CHECK_EQ(records[2].number, 2);
      CHECK_EQ(records[risen].number, static_cast<int>(risen));
      CHECK_EQ(records[risen].start, forced + distance);
      CHECK_EQ(records[risen].abandoned, restarts ? forced : -1L);
      CHECK_EQ(records[risen].present, roc::kAllLinks);
      CHECK_EQ(records[risen].unconfirmed, 0);
      if (restarts) continue;
      CHECK_EQ(records[2].start, forced);
      CHECK_EQ(records[2].present, 0);
    }
  }
}

// With FRAMES_PER_TRAIN at 3 the forced frame 2 is the last. A rise that would restart it as
// number 3 restarts nothing, and frame 2 runs to its end from the forced start. One slot earlier
// the rise still restarts it as number 2.
TEST_CASE(correction_restart_number_past_train) {
  const long forced = 4 + 2 * 296;
  for (const long distance : {147L, 148L}) {
    const auto records = forced_restart(40, forced + distance, 3);
    const bool restarts = distance == 147;
    CHECK_EQ(records.size(), std::size_t{3});
    if (records.size() != 3) continue;
    CHECK_EQ(records[2].number, 2);
    CHECK_EQ(records[2].start, restarts ? forced + distance : forced);
    CHECK_EQ(records[2].abandoned, restarts ? forced : -1L);
    CHECK_EQ(records[2].present, restarts ? roc::kAllLinks : 0);
  }
}

// FRAME_PERIOD at 256 without gaps. Every link is IDLE from the last slot of frame 1, so frame 2 is
// forced at 516, and the links come back one word early with ASIC frame 3 in slot 771, the last
// slot of the forced frame. That slot is within one slot of the grid and 255 slots after the
// forced start, so frame 2 ends there with every link absent and frame 3 starts at the rise.
// Frame 4 follows right after it.
TEST_CASE(correction_period_restart_in_last_slot) {
  const auto kind_of = [](int, long slot) {
    if (slot >= 515 && slot < 771) return roc::SlotKind::idle;
    return slot >= 4 && slot < 4 + 5 * 256 - 1 ? roc::SlotKind::pixel : roc::SlotKind::idle;
  };
  roc::FrameAligner aligner(16, 5, 256);
  step_slots(aligner, kind_of, [](int, long) { return false; }, 0, 1500);
  const auto& records = aligner.records();
  CHECK_EQ(records.size(), std::size_t{5});
  if (records.size() != 5) return;
  CHECK_EQ(records[1].present, 0);
  CHECK_EQ(records[2].number, 2);
  CHECK_EQ(records[2].start, 516L);
  CHECK_EQ(records[2].present, 0);
  CHECK_EQ(records[3].number, 3);
  CHECK_EQ(records[3].start, 771L);
  CHECK_EQ(records[3].abandoned, -1L);
  CHECK_EQ(records[3].present, roc::kAllLinks);
  CHECK_EQ(records[3].unconfirmed, 0);
  CHECK_EQ(records[4].number, 4);
  CHECK_EQ(records[4].start, 1027L);
  CHECK_EQ(records[4].present, roc::kAllLinks);
}

// Gaps of 11 words, so P is 267 and ASIC frame k starts at 12 + 267 k. Every link sends 0x000 from
// slot 801, the last of frame 2, and returns `back` slots after the ASICs' frame 3 starts at 813.
// Frame 3 is forced at 813 and restarted at the return, with the gap after the ASICs' frame inside
// it. Up to 10 slots it ends in that gap, at 11 frame 4 follows it without a gap and is sent
// unconfirmed, and from 12 on the ASICs' rise at 1080 ends it. From 134 on the return comes half a
// period after 813, so frame 3 ends there, frame 4 starts at the return and restarts at 1080. Every
// frame is sent, frame 3 with every link absent, and every number is the ASIC frame cut.
TEST_CASE(correction_late_return_numbers) {
  for (const long back : {5L, 10L, 11L, 12L, 20L, 30L, 100L, 133L, 134L, 140L, 144L, 150L}) {
    const std::string text = "matrix 16\nframes 9\nlead 12\ngap 11\nseed 5170\n" +
                             all_links("fault", "0 801 " + std::to_string(812 + back) + " stuck_low");
    const roc::Model model(roc::parse_scenario_text(text));
    const long rise = 813 + back;
    const bool late = back >= 134;

    for (const roc::FrameRecord& record : model.frames(0)) CHECK_EQ(record.asic_frame, record.number);
    CHECK(roc::check_own_pixels(model, 0).empty());
    for (int frame = 0; frame < 9; ++frame) CHECK_EQ(model.scenario().frame_slot(0, frame), 12L + 267 * frame);
    CHECK_EQ(model.frames(0).size(), std::size_t{9});

    const roc::FrameRecord* crossed = model.frame(0, 3);
    const roc::FrameRecord* next = model.frame(0, 4);
    CHECK_EQ(model.frame(0, 2)->present, 0);
    CHECK(crossed != nullptr && next != nullptr);
    if (crossed == nullptr || next == nullptr) continue;
    CHECK_EQ(crossed->start, late ? 813L : rise);
    CHECK_EQ(crossed->abandoned, late ? -1L : 813L);
    CHECK_EQ(crossed->present, 0);
    CHECK_EQ(next->start, 1080L);
    CHECK_EQ(next->abandoned, late ? rise : -1L);
    CHECK_EQ(next->present, roc::kAllLinks);
    CHECK_EQ(next->unconfirmed, back == 11 ? roc::kAllLinks : 0);

    for (int frame = 5; frame < 9; ++frame) {
      const roc::FrameRecord* record = model.frame(0, frame);
      CHECK(record != nullptr);
      if (record == nullptr) continue;
      CHECK_EQ(record->start, 12L + 267 * frame);
      CHECK_EQ(record->abandoned, -1L);
      CHECK_EQ(record->present, roc::kAllLinks);
      CHECK_EQ(record->unconfirmed, 0);
    }
  }
}
