#include <string>

#include "check.h"
#include "roc/model.h"
#include "roc/pixel.h"
#include "roc/scenario.h"

namespace {

constexpr int kLink = 4;

long event_slot(const roc::Model& model, roc::LinkEvent event, long from = 0) {
  roc::BridgeCursor cursor(model);
  for (long slot = from; slot < model.stream().train_slots(0); ++slot)
    if (cursor.entry(0, kLink, slot).event == event) return slot;
  return -1;
}

std::uint16_t link_bit() { return static_cast<std::uint16_t>(1u << kLink); }

}  // namespace

// Link 4 is scanned from slot 400 to slot 1000. It is LOST from the lock loss that starts the scan,
// searches with re-centring after it, and is realigned at its old offset. Frame 6 is the first to
// start after that and confirms it by its rise.
TEST_CASE(scan_then_search) {
  roc::Model model(roc::parse_scenario_text("frames 12\nlead 20\ngap 40\nseed 37\nbit_offset 4 0 3\n"));
  std::string reason;
  CHECK(model.scan(0, kLink, 400, 1000, reason));

  roc::BridgeCursor cursor(model);
  CHECK_EQ(cursor.entry(0, kLink, 399).event, roc::LinkEvent::none);
  const roc::BridgeEntry loss = cursor.entry(0, kLink, 400);
  CHECK_EQ(loss.kind, roc::SlotKind::lost);
  CHECK_EQ(loss.event, roc::LinkEvent::lock_lost);
  for (long slot = 401; slot < 1000; ++slot) {
    const roc::BridgeEntry entry = cursor.entry(0, kLink, slot);
    if (entry.kind != roc::SlotKind::lost || entry.event != roc::LinkEvent::none) {
      CHECK_EQ(slot, -1L);
      break;
    }
  }

  const long realigned = event_slot(model, roc::LinkEvent::realigned);
  CHECK_EQ(realigned, 1000L + roc::kRecentreSlots + roc::kSearchSlots);
  CHECK_EQ(event_slot(model, roc::LinkEvent::lock_lost, 401), -1L);
  CHECK_EQ(model.read_offset(0, kLink, realigned + 1), 0);

  const auto& frames = model.frames(0);
  CHECK_EQ(frames.size(), std::size_t{12});
  for (int frame = 0; frame < 12; ++frame) {
    const bool present = frame == 0 || frame >= 6;
    CHECK_EQ((frames[frame].present & link_bit()) != 0, present);
    CHECK_EQ(frames[frame].unconfirmed, 0);
    CHECK_EQ(frames[frame].select[kLink], 0);
  }
  CHECK(frames[5].start < realigned && realigned < frames[6].start);
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 6, 0)[kLink * 16]), roc::pixel_value(37, 0, 6, kLink, 0));
}

// The design hands a scan in when it starts and sets its end later. The link is LOST to the end of
// the train until then. A link that is not locked is refused, as the design refuses it.
TEST_CASE(scan_taken_in_two_steps) {
  roc::Model model(roc::parse_scenario_text("frames 12\nlead 20\ngap 40\nseed 37\nbit_offset 4 0 3\n"));
  std::string reason;
  CHECK(model.scan(0, kLink, 400, -1, reason));
  for (int frame = 1; frame < 12; ++frame) CHECK_EQ(model.frames(0)[frame].present & link_bit(), 0);
  CHECK_EQ(event_slot(model, roc::LinkEvent::realigned), -1L);

  CHECK(!model.scan(0, kLink, 900, -1, reason));
  CHECK(reason.find("not locked") != std::string::npos);
  CHECK(model.scan(0, kLink, 400, 1000, reason));
  CHECK(model.scan(0, kLink, 400, 1000, reason));
  CHECK(!model.scan(0, kLink, 400, 1200, reason));
  CHECK(reason.find("already ends at slot 1000") != std::string::npos);
  CHECK_EQ(model.frames(0)[6].present, roc::kAllLinks);

  // still searching after the scan
  CHECK(!model.scan(0, kLink, 1300, 1400, reason));
  CHECK(!model.scan(0, kLink, 300, 500, reason));
  CHECK(!model.scan(0, kLink, 0, 500, reason));
  CHECK(!model.scan(0, kLink, 1700, 1700, reason));
  CHECK(model.scan(0, kLink, 1700, 1800, reason));
  CHECK_EQ(event_slot(model, roc::LinkEvent::lock_lost, 401), 1700L);

  // never trained
  roc::Model untrained(roc::parse_scenario_text("frames 4\nlead 20\ngap 40\nuntrained 4 0\n"));
  CHECK(!untrained.scan(0, kLink, 400, 600, reason));
  CHECK(untrained.scans(0, kLink) == nullptr);
}

// Constant pixels leave the search after a scan with a tie. The link is LOST until its own rise at
// the start of the next frame, which relocks it at its old offset and confirms it in that frame.
TEST_CASE(scan_tie_decided_at_rise) {
  std::string text = "frames 12\nlead 20\ngap 40\nseed 37\nbit_offset 4 0 3\n";
  for (int frame = 0; frame < 12; ++frame) text += "pattern_at 4 0 " + std::to_string(frame) + " constant 511\n";
  roc::Model model(roc::parse_scenario_text(text));
  std::string reason;
  CHECK(model.scan(0, kLink, 400, 1000, reason));

  const long realigned = event_slot(model, roc::LinkEvent::realigned);
  const auto& frames = model.frames(0);
  CHECK_EQ(frames.size(), std::size_t{12});
  CHECK_EQ(realigned, frames[6].start);
  CHECK_EQ(model.read_offset(0, kLink, realigned), 0);
  roc::BridgeCursor cursor(model);
  CHECK_EQ(cursor.entry(0, kLink, realigned).kind, roc::SlotKind::pixel);
  CHECK_EQ(cursor.entry(0, kLink, realigned).pixel, 511u);
  for (int frame = 0; frame < 12; ++frame)
    CHECK_EQ((frames[frame].present & link_bit()) != 0, frame == 0 || frame >= 6);
  CHECK_EQ(static_cast<unsigned>(model.image_row(0, 8, 0)[kLink * 16]), 511u);
}
