#include "roc/lane.h"

#include "roc/crc.h"
#include "roc/pixel.h"

namespace roc {

std::uint32_t sequence_number(int matrix, int frame, int row) {
  return static_cast<std::uint32_t>(frame) * static_cast<std::uint32_t>(2 * matrix) +
         static_cast<std::uint32_t>(row);
}

int logical_lane(int matrix, int frame, int row) {
  return static_cast<int>(sequence_number(matrix, frame, row) % kLanes);
}

int payload_bytes(int matrix) { return 9 * 8 * matrix / 8; }

int lane_frame_length(int matrix) { return kHeaderBytes + payload_bytes(matrix) + kCrcBytes; }

int row_band(int matrix, int row) { return row / matrix; }

std::vector<std::uint8_t> header_bytes(const LaneHeader& header) {
  const unsigned flags = (header.overrun ? 1u : 0u) | (header.test_pattern ? 2u : 0u);
  return {
      static_cast<std::uint8_t>(header.train),
      static_cast<std::uint8_t>(header.train >> 8),
      static_cast<std::uint8_t>(header.frame),
      static_cast<std::uint8_t>(header.frame >> 8),
      static_cast<std::uint8_t>(header.row),
      static_cast<std::uint8_t>(flags),
      static_cast<std::uint8_t>(header.present),
      static_cast<std::uint8_t>(header.present >> 8),
      static_cast<std::uint8_t>(header.sequence),
      static_cast<std::uint8_t>(header.sequence >> 8),
      static_cast<std::uint8_t>(header.sequence >> 16),
      static_cast<std::uint8_t>(header.unconfirmed),
  };
}

std::vector<std::uint8_t> pack_pixels(const std::vector<std::uint16_t>& pixels) {
  std::vector<std::uint8_t> bytes((pixels.size() * 9 + 7) / 8, 0);
  for (std::size_t pixel = 0; pixel < pixels.size(); ++pixel) {
    for (unsigned bit = 0; bit < 9; ++bit) {
      if (((pixels[pixel] & kValueMask) >> bit) & 1u) {
        const std::size_t position = pixel * 9 + bit;
        bytes[position / 8] |= static_cast<std::uint8_t>(1u << (position % 8));
      }
    }
  }
  return bytes;
}

std::vector<std::uint8_t> build_lane_frame(const LaneHeader& header,
                                           const std::vector<std::uint16_t>& pixels) {
  std::vector<std::uint8_t> frame = header_bytes(header);
  const std::vector<std::uint8_t> payload = pack_pixels(pixels);
  frame.insert(frame.end(), payload.begin(), payload.end());

  const std::uint32_t crc = crc32(frame.data(), frame.size());
  for (int byte = 0; byte < kCrcBytes; ++byte)
    frame.push_back(static_cast<std::uint8_t>(crc >> (8 * byte)));
  return frame;
}

}  // namespace roc
