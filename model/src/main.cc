#include <cstdio>
#include <cstdlib>
#include <exception>
#include <iostream>
#include <memory>
#include <string>

#include "roc/crc.h"
#include "roc/lane.h"
#include "roc/model.h"
#include "roc/order.h"

namespace {

int usage() {
  std::cerr << "usage: roc-model crc STRING\n"
               "       roc-model frames SCENARIO\n"
               "       roc-model frame-sources SCENARIO\n"
               "       roc-model lane-frames SCENARIO\n"
               "       roc-model slots SCENARIO TRAIN LINK FIRST LAST\n";
  return 2;
}

long argument_number(const char* text, const char* what) {
  char* end = nullptr;
  const long value = std::strtol(text, &end, 10);
  if (*text == '\0' || *end != '\0') throw std::invalid_argument(std::string("bad ") + what + " '" + text + "'");
  return value;
}

int print_frames(const roc::Model& model) {
  std::printf("# train frame start present\n");
  for (int train = 0; train < model.scenario().trains; ++train) {
    for (const roc::FrameRecord& record : model.frames(train))
      std::printf("%d %d %ld %04x\n", train, record.number, record.start, record.present);
  }
  return 0;
}

int print_frame_sources(const roc::Model& model) {
  std::printf("# train frame start asic_frame abandoned unconfirmed\n");
  for (int train = 0; train < model.scenario().trains; ++train) {
    for (const roc::FrameRecord& record : model.frames(train))
      std::printf("%d %d %ld %d %ld %04x\n", train, record.number, record.start, record.asic_frame, record.abandoned,
                  record.unconfirmed);
  }
  return 0;
}

int print_lane_frames(const roc::Model& model) {
  const int matrix = model.matrix();
  std::printf("# train frame row lane bytes\n");
  for (int train = 0; train < model.scenario().trains; ++train) {
    for (const roc::FrameRecord& record : model.frames(train)) {
      for (int row = 0; row < roc::image_rows(matrix); ++row) {
        std::printf("%d %d %d %d ", train, record.number, row,
                    roc::logical_lane(matrix, record.number, row));
        for (std::uint8_t byte : model.lane_frame(train, record.number, row, false))
          std::printf("%02x", byte);
        std::printf("\n");
      }
    }
  }
  return 0;
}

int print_slots(const roc::Model& model, int train, int link, long first, long last) {
  if (train < 0 || train >= model.scenario().trains) throw std::invalid_argument("train out of range");
  if (link < 0 || link >= roc::kLinks) throw std::invalid_argument("link out of range");
  if (first < 0 || last < first) throw std::invalid_argument("bad slot range");

  roc::BridgeCursor cursor(model);
  std::printf("# slot word kind event\n");
  for (long slot = first; slot <= last; ++slot) {
    const roc::BridgeEntry entry = cursor.entry(train, link, slot);
    std::printf("%ld %03x %s %s\n", slot, model.stream().word(train, link, slot),
                roc::kind_name(entry.kind), roc::event_name(entry.event));
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) return usage();
  const std::string command = argv[1];

  try {
    if (command == "crc" && argc == 3) {
      std::printf("0x%08X\n", roc::crc32(std::string(argv[2])));
      return 0;
    }
    if (command == "frames" && argc == 3) return print_frames(*roc::Model::load(argv[2]));
    if (command == "frame-sources" && argc == 3) return print_frame_sources(*roc::Model::load(argv[2]));
    if (command == "lane-frames" && argc == 3) return print_lane_frames(*roc::Model::load(argv[2]));
    if (command == "slots" && argc == 7) {
      const auto model = roc::Model::load(argv[2]);
      return print_slots(*model, static_cast<int>(argument_number(argv[3], "train")),
                         static_cast<int>(argument_number(argv[4], "link")),
                         argument_number(argv[5], "first slot"), argument_number(argv[6], "last slot"));
    }
  } catch (const std::exception& error) {
    std::cerr << "roc-model: " << error.what() << "\n";
    return 1;
  }
  return usage();
}
