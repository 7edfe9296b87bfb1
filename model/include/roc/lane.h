#pragma once

#include <cstdint>
#include <vector>

namespace roc {

inline constexpr int kHeaderBytes = 12;
inline constexpr int kCrcBytes = 4;
inline constexpr int kPhysicalLanes = 13;
inline constexpr int kSpareLane = 12;

struct LaneHeader {
  unsigned train = 0;
  unsigned frame = 0;
  unsigned row = 0;
  bool overrun = false;
  bool test_pattern = false;
  unsigned present = 0;
  std::uint32_t sequence = 0;  // 24 bits
  unsigned unconfirmed = 0;     // links of the row's band, bit i for link band * 8 + i
};

std::uint32_t sequence_number(int matrix, int frame, int row);
int logical_lane(int matrix, int frame, int row);
int payload_bytes(int matrix);
int lane_frame_length(int matrix);
int row_band(int matrix, int row);

std::vector<std::uint8_t> header_bytes(const LaneHeader& header);
std::vector<std::uint8_t> pack_pixels(const std::vector<std::uint16_t>& pixels);

// Header, payload and CRC, without SOP and EOP
std::vector<std::uint8_t> build_lane_frame(const LaneHeader& header,
                                           const std::vector<std::uint16_t>& pixels);

}  // namespace roc
