#include <cstdint>
#include <string>
#include <vector>

#include "check.h"
#include "roc/model.h"
#include "roc/order.h"
#include "roc/own_pixels.h"
#include "roc/pixel.h"
#include "roc/scenario.h"

namespace {

using Rows = std::vector<std::vector<std::uint16_t>>;

const char* const kClean = "matrix 16\nframes 3\nlead 20\ngap 40\nseed 7\n";

Rows image(const roc::Model& model, int train, int frame) {
  Rows rows;
  for (int row = 0; row < roc::image_rows(model.matrix()); ++row) rows.push_back(model.image_row(train, frame, row));
  return rows;
}

// Writes one link's pixels as the given words of its frame, in readout order
void put_link(Rows& rows, int matrix, int link, const std::vector<unsigned>& words) {
  for (int row = 0; row < roc::image_rows(matrix); ++row)
    for (int column = 0; column < roc::image_columns(matrix); ++column) {
      const roc::PixelSource source = roc::image_source(matrix, {row, column});
      if (source.asic == link) rows[row][column] = static_cast<std::uint16_t>(words[source.word] & roc::kValueMask);
    }
}

bool mentions(const std::vector<std::string>& failures, const std::string& fragment) {
  for (const std::string& failure : failures)
    if (failure.find(fragment) != std::string::npos) return true;
  return false;
}

}  // namespace

TEST_CASE(own_pixels_directive) {
  CHECK(!roc::parse_scenario_text(kClean).expect_own_pixels);
  CHECK(roc::parse_scenario_text(std::string(kClean) + "expect_own_pixels\n").expect_own_pixels);
  CHECK_THROWS(roc::parse_scenario_text("expect_own_pixels\nexpect_own_pixels\n"), roc::ScenarioError,
               "repeated directive");
  CHECK_THROWS(roc::parse_scenario_text("expect_own_pixels 1\n"), roc::ScenarioError, "unexpected argument");
}

TEST_CASE(own_pixels_asic_words) {
  const roc::Scenario scenario =
      roc::parse_scenario_text(std::string(kClean) + "pattern_at 2 0 1 constant 0x55\npattern_at 3 0 1 saturated\n");
  const std::vector<unsigned> words = roc::asic_words(scenario, 0, 2, 9);
  CHECK_EQ(words.size(), std::size_t{256});
  CHECK_EQ(words[0], roc::kStartBit | roc::pixel_value(7, 0, 2, 9, 0));
  CHECK_EQ(words[255], roc::kStartBit | roc::pixel_value(7, 0, 2, 9, 255));
  CHECK_EQ(roc::asic_words(scenario, 0, 1, 2)[17], 0x255u);
  CHECK_EQ(roc::asic_words(scenario, 0, 1, 3)[17], 0x3FFu);
  CHECK_EQ(roc::asic_words(scenario, 0, 0, 2)[17], roc::kStartBit | roc::pixel_value(7, 0, 0, 2, 17));
}

// Frame 1 of link 3 lies in slots 316 to 571 and is delayed by its skew of 2 slots
TEST_CASE(own_pixels_faulted_frames) {
  const roc::Scenario scenario = roc::parse_scenario_text(
      std::string(kClean) + "skew 3 0 2\nfault 3 0 400 400 start_error\nfault 5 0 280 315 stuck_low\n"
                            "fault 6 0 573 574 stuck_low\nfault 7 0 300 300 stuck_high\n");
  CHECK(roc::fault_changes_frame(scenario, 0, 1, 3));
  CHECK(!roc::fault_changes_frame(scenario, 0, 0, 3));
  CHECK(!roc::fault_changes_frame(scenario, 0, 2, 3));
  CHECK(!roc::fault_changes_frame(scenario, 0, 1, 4));
  CHECK(!roc::fault_changes_frame(scenario, 0, 1, 5));  // in the gap only
  CHECK(!roc::fault_changes_frame(scenario, 0, 1, 6));
  CHECK(!roc::fault_changes_frame(scenario, 0, 1, 7));

  // A start-bit error keeps the value, so only the fault rule sees the link
  const roc::Model model(scenario);
  roc::FrameRecord record = *model.frame(0, 1);
  Rows rows = image(model, 0, 1);
  put_link(rows, 16, 3, roc::asic_words(scenario, 0, 1, 3));
  record.present = roc::kAllLinks;
  record.unconfirmed = 0;
  std::vector<std::string> failures = roc::check_own_pixels(scenario, 0, record, rows);
  CHECK_EQ(failures.size(), std::size_t{1});
  CHECK(mentions(failures, "frame 1 link 3: present and confirmed, but a fault changed"));

  record.unconfirmed = 1u << 3;
  CHECK(roc::check_own_pixels(scenario, 0, record, rows).empty());
}

TEST_CASE(own_pixels_clean_model) {
  const roc::Model model(roc::parse_scenario_text(kClean));
  CHECK_EQ(model.frames(0).size(), std::size_t{3});
  CHECK(roc::check_own_pixels(model, 0).empty());
}

// Hand-made wrong images of the clean scenario
TEST_CASE(own_pixels_wrong_image) {
  const roc::Model model(roc::parse_scenario_text(kClean));
  const roc::Scenario& scenario = model.scenario();
  const roc::FrameRecord clean = *model.frame(0, 1);
  CHECK_EQ(clean.present, roc::kAllLinks);
  CHECK(roc::check_own_pixels(scenario, 0, clean, image(model, 0, 1)).empty());

  // Link 4 one word late, as an unmarked correction one slot off gives
  const std::vector<unsigned> own = roc::asic_words(scenario, 0, 1, 4);
  std::vector<unsigned> late(own.size());
  for (std::size_t word = 0; word < own.size(); ++word) late[word] = word + 1 < own.size() ? own[word + 1] : 0;
  Rows rows = image(model, 0, 1);
  put_link(rows, 16, 4, late);
  std::vector<std::string> failures = roc::check_own_pixels(scenario, 0, clean, rows);
  CHECK_EQ(failures.size(), std::size_t{1});
  CHECK(mentions(failures, "train 0 frame 1 link 4: 256 of 256 pixels are not those of ASIC frame 1, they are its words one later"));

  // The same link marked unconfirmed or absent passes
  roc::FrameRecord marked = clean;
  marked.unconfirmed = 1u << 4;
  CHECK(roc::check_own_pixels(scenario, 0, marked, rows).empty());
  roc::FrameRecord absent = clean;
  absent.present = static_cast<std::uint16_t>(roc::kAllLinks & ~(1u << 4));
  CHECK(roc::check_own_pixels(scenario, 0, absent, rows).empty());

  // One pixel of link 12 changed
  rows = image(model, 0, 1);
  rows[20][5] = static_cast<std::uint16_t>(rows[20][5] ^ 1u);
  failures = roc::check_own_pixels(scenario, 0, clean, rows);
  CHECK_EQ(failures.size(), std::size_t{1});
  CHECK(mentions(failures, "link " + std::to_string(roc::image_source(16, {20, 5}).asic) + ": 1 of 256 pixels"));

  // The image of frame 2 sent with the number 1
  failures = roc::check_own_pixels(scenario, 0, clean, image(model, 0, 2));
  CHECK_EQ(failures.size(), std::size_t{16});
  roc::FrameRecord beyond = clean;
  beyond.number = 3;
  CHECK(mentions(roc::check_own_pixels(scenario, 0, beyond, image(model, 0, 1)), "the ASICs send no frame 3"));
  CHECK(mentions(roc::check_own_pixels(scenario, 0, clean, Rows(3)), "3 rows, expected 32"));
}
