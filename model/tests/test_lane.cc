#include <cstdint>
#include <string>
#include <vector>

#include "check.h"
#include "roc/crc.h"
#include "roc/lane.h"
#include "roc/lane_map.h"
#include "roc/model.h"
#include "roc/pixel.h"

namespace {

std::string case_path(const char* name) { return std::string(ROC_CASES_DIR) + "/" + name; }

}  // namespace

TEST_CASE(lane_payload_packing) {
  const std::vector<std::uint16_t> pixels = {0x1FF, 0x000, 0x155, 0x001, 0x100, 0x0AA, 0x000, 0x1FF};
  const std::vector<std::uint8_t> expected = {0xFF, 0x01, 0x54, 0x0D, 0x00, 0x50, 0x15, 0x80, 0xFF};
  CHECK(roc::pack_pixels(pixels) == expected);
}

TEST_CASE(lane_header_fields) {
  roc::LaneHeader header;
  header.train = 0x1234;
  header.frame = 639;
  header.row = 127;
  header.overrun = true;
  header.present = 0xBEEF;
  header.sequence = roc::sequence_number(64, 639, 127);
  const std::vector<std::uint8_t> expected = {0x34, 0x12, 0x7F, 0x02, 0x7F, 0x01,
                                              0xEF, 0xBE, 0xFF, 0x3F, 0x01, 0x00};
  CHECK(roc::header_bytes(header) == expected);
}

TEST_CASE(lane_sizes_and_assignment) {
  CHECK_EQ(roc::lane_frame_length(64), 592);
  CHECK_EQ(roc::lane_frame_length(16), 160);
  CHECK_EQ(roc::payload_bytes(64), 576);
  CHECK_EQ(roc::sequence_number(64, 1, 0), 128u);
  CHECK_EQ(roc::logical_lane(64, 0, 11), 11);
  CHECK_EQ(roc::logical_lane(64, 0, 12), 0);
  CHECK_EQ(roc::logical_lane(64, 1, 0), 8);
  CHECK_EQ(roc::logical_lane(16, 1, 3), 11);
  CHECK_EQ(roc::logical_lane(16, 2, 0), 4);
}

TEST_CASE(lane_frame_crc) {
  roc::LaneHeader header;
  header.present = 0xFFFF;
  const std::vector<std::uint16_t> pixels(128, 0x1FF);
  const std::vector<std::uint8_t> frame = roc::build_lane_frame(header, pixels);
  CHECK_EQ(frame.size(), std::size_t{160});

  const std::uint32_t crc = roc::crc32(frame.data(), frame.size() - 4);
  CHECK_EQ(frame[156], static_cast<std::uint8_t>(crc));
  CHECK_EQ(frame[159], static_cast<std::uint8_t>(crc >> 24));
  CHECK_EQ(roc::crc32(frame.data(), frame.size()), 0x2144DF1Cu);
}

// Image row 17 at M = 16 comes from band 1, so column 0 is ASIC 8 at row 14, column 15
TEST_CASE(lane_frame_from_scenario) {
  const auto model = roc::Model::load(case_path("model_basic.scn"));
  const std::vector<std::uint8_t> frame = model->lane_frame(1, 2, 17, false);
  CHECK_EQ(frame.size(), std::size_t{160});

  const std::vector<std::uint8_t> header = {0x01, 0x00, 0x02, 0x00, 0x11, 0x00,
                                            0xFF, 0xFF, 0x51, 0x00, 0x00, 0x00};
  CHECK(std::vector<std::uint8_t>(frame.begin(), frame.begin() + 12) == header);

  const unsigned first = roc::pixel_value(1, 1, 2, 8, 15 * 16 + 14);
  const unsigned second = roc::pixel_value(1, 1, 2, 8, 14 * 16 + 14);
  CHECK_EQ(static_cast<unsigned>(frame[12]), first & 0xFF);
  CHECK_EQ(static_cast<unsigned>(frame[13] & 1), first >> 8);
  CHECK_EQ(static_cast<unsigned>(frame[13] >> 1), second & 0x7F);
  CHECK_EQ(roc::crc32(frame.data(), frame.size()), 0x2144DF1Cu);

  const std::vector<std::uint8_t> flagged = model->lane_frame(1, 2, 17, true);
  CHECK_EQ(static_cast<int>(flagged[5]), 1);
}

TEST_CASE(lane_header_unconfirmed) {
  roc::LaneHeader header;
  header.sequence = 0x01ABCDEF;
  header.unconfirmed = 0xA5;
  const std::vector<std::uint8_t> bytes = roc::header_bytes(header);
  CHECK_EQ(static_cast<unsigned>(bytes[8]), 0xEFu);
  CHECK_EQ(static_cast<unsigned>(bytes[10]), 0xABu);
  CHECK_EQ(static_cast<unsigned>(bytes[11]), 0xA5u);
  CHECK_EQ(roc::row_band(16, 15), 0);
  CHECK_EQ(roc::row_band(16, 16), 1);
  CHECK_EQ(roc::row_band(64, 127), 1);
}

// Failover of logical lane 3, a swap of lanes 3 and 5 through the spare, then failback
TEST_CASE(lane_map_switches) {
  roc::LaneMap map;
  std::string reason;
  CHECK_EQ(map.physical_lane(0, 27), 3);
  CHECK_EQ(map.physical_lane(0, 12), 0);
  CHECK(map.add({0, 39, 3, 12}, reason));
  CHECK_EQ(map.physical_lane(0, 27), 3);
  CHECK_EQ(map.physical_lane(0, 39), 12);
  CHECK_EQ(map.physical_lane(2, 3), 12);

  // The spare is held by lane 3, and lane 3 still uses its own lane before lane frame 39
  CHECK(!map.add({0, 40, 4, 12}, reason));
  CHECK(reason.find("physical lane 12 would carry logical lanes 3 and 4") != std::string::npos);
  CHECK(!map.add({0, 29, 5, 3}, reason));
  CHECK(map.add({0, 41, 5, 3}, reason));
  CHECK(map.add({0, 63, 3, 5}, reason));
  CHECK_EQ(map.physical_lane(0, 63), 5);
  CHECK_EQ(map.physical_lane(0, 53), 3);
  CHECK_EQ(map.physical_lane(0, 51), 12);

  // Handed in twice, or out of order, the records give the same map
  CHECK(map.add({0, 41, 5, 3}, reason));
  CHECK(!map.add({0, 41, 5, 4}, reason));
  CHECK(reason.find("already switched") != std::string::npos);
  CHECK_EQ(map.switches().size(), std::size_t{3});
  CHECK(map.add({1, 17, 5, 5}, reason) == false);
  CHECK(map.add({1, 5, 5, 12}, reason));
  CHECK(!map.add({1, 3, 3, 3}, reason));
  CHECK(map.add({1, 15, 3, 3}, reason));
  CHECK(map.add({1, 17, 5, 5}, reason));
  CHECK_EQ(map.physical_lane(1, 5), 12);
  CHECK_EQ(map.physical_lane(1, 17), 5);
  CHECK_EQ(map.physical_lane(1, 15), 3);
  CHECK_EQ(map.physical_lane(1, 3), 5);
  CHECK_EQ(map.physical_lane(1, 2), 2);
  CHECK(!map.add({1, 16, 4, 3}, reason));

  // Malformed records
  CHECK(!map.add({0, 44, 8, 13}, reason));
  CHECK(!map.add({0, 44, 12, 3}, reason));
  CHECK(!map.add({0, 43, 6, 12}, reason));
  CHECK(reason.find("not on logical lane 6") != std::string::npos);
  CHECK(!map.add({0, 1L << 24, 4, 4}, reason));
  CHECK(!map.add({-1, 4, 4, 4}, reason));
  CHECK_EQ(map.switches().size(), std::size_t{6});
}

TEST_CASE(lane_core_cut_and_streams) {
  const auto model = roc::Model::load(case_path("model_basic.scn"));
  std::string reason;

  // Logical lane 2 ends train 0 after lane frame 50, lane 3 before its first
  CHECK(model->core_cut(0, 2, 50, reason));
  CHECK(model->core_cut(0, 3, -1, reason));
  CHECK(!model->core_cut(0, 2, 51, reason));
  CHECK(!model->core_cut(2, 2, 50, reason));
  CHECK(!model->core_cut(0, 2, -2, reason));
  CHECK_EQ(model->lane_frame_lost(0, 1, 18), 0);
  CHECK_EQ(model->lane_frame_lost(0, 1, 30), 1);
  CHECK_EQ(model->lane_frame_lost(0, 3, 2), 1);
  CHECK_EQ(model->lane_frame_lost(0, 0, 3), 1);
  CHECK_EQ(model->lane_frame_lost(0, 3, 31), 0);
  CHECK_EQ(model->lane_frame_lost(1, 0, 3), 0);
  CHECK_EQ(model->lane_frame_lost(0, 4, 0), -1);
  CHECK_EQ(model->lane_frame_lost(0, 0, 32), -1);
  CHECK_EQ(model->lane_frame_lost(2, 0, 0), -1);

  // A later cut in the same train can only take more
  CHECK(model->core_cut(0, 2, 26, reason));
  CHECK_EQ(model->lane_frame_lost(0, 1, 6), 1);
  CHECK(model->core_cut(0, 2, 98, reason));
  CHECK_EQ(model->lane_frame_lost(0, 1, 6), 1);

  // Logical lane 7 fails over to the spare from lane frame 31, in frame 0 of train 0
  CHECK(model->map_switch({0, 31, 7, 12}, reason));
  const auto spare = model->physical_stream(12);
  CHECK_EQ(spare.size(), std::size_t{9 + 11});
  CHECK_EQ(spare.front().sequence, 31L);
  CHECK_EQ(spare.front().frame, 0);
  CHECK_EQ(spare.front().row, 31);
  CHECK_EQ(spare[9].train, 1);
  CHECK_EQ(spare[9].sequence, 7L);
  const auto own = model->physical_stream(7);
  CHECK_EQ(own.size(), std::size_t{2});
  CHECK_EQ(own.back().sequence, 19L);

  // Lane 3 sent nothing in train 0, and lane 2 stops after lane frame 26
  const auto lost = model->physical_stream(3);
  CHECK_EQ(lost.front().train, 1);
  const auto cut = model->physical_stream(2);
  CHECK_EQ(cut.size(), std::size_t{3 + 11});
  CHECK_EQ(cut[2].sequence, 26L);
  CHECK_EQ(cut[3].train, 1);
}
