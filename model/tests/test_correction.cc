#include <functional>
#include <string>
#include <vector>

#include "check.h"
#include "roc/aligner.h"
#include "roc/lane.h"
#include "roc/model.h"
#include "roc/pixel.h"

namespace {

using KindOf = std::function<roc::SlotKind(int link, long slot)>;
using RealignedAt = std::function<bool(int link, long slot)>;

// Frames of 256 slots from slot 4 and 300 with a gap between them
roc::SlotKind framed(long slot, long first) {
  const bool in_frame = (slot >= 4 && slot < 260) || (slot >= first && slot < first + 256);
  return in_frame ? roc::SlotKind::pixel : roc::SlotKind::idle;
}

roc::FrameAligner run(const KindOf& kind_of, const RealignedAt& realigned_at, long slots, int frames = 2) {
  roc::FrameAligner aligner(16, frames);
  for (long slot = 0; slot < slots; ++slot) {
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
  CHECK_EQ(off.frames(0)[3].present, 0xFFDF);
}

// A move of 9.375 bits that the design reads as a whole word keeps lock one word late. The
// link rises one slot after the frame start and stays absent.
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
  for (int frame = 2; frame < 5; ++frame) CHECK_EQ(model.frames(0)[frame].present, 0xFFDF);
  CHECK(model.move_read(0, 5, 361, 9, reason));
  CHECK_EQ(model.frames(0)[4].present, roc::kAllLinks);
}
