#include <algorithm>
#include <cstdint>
#include <exception>
#include <iostream>
#include <memory>
#include <string>
#include <tuple>
#include <vector>

#include "roc/encoder.h"
#include "roc/lane.h"
#include "roc/model.h"
#include "roc/own_pixels.h"
#include "roc/pixel.h"

namespace {

struct State {
  std::unique_ptr<roc::Model> model;
  std::unique_ptr<roc::BridgeCursor> cursor;
  // one lane frame per overrun value, because the testbench asks for both in turn
  std::tuple<int, int, int> frame_key[2]{{-1, -1, -1}, {-1, -1, -1}};
  std::vector<std::uint8_t> frame_bytes[2];
  std::pair<int, int> errors_key{-1, -1};
  std::vector<long> errors;
  bool warned = false;
};

State& state() {
  static State instance;
  return instance;
}

roc::Model* model() {
  State& current = state();
  if (!current.model && !current.warned) {
    std::cerr << "roc_model: no scenario loaded\n";
    current.warned = true;
  }
  return current.model.get();
}

// Cached lane frames change when the model takes a relock or a core cut
void forget_lane_frames() {
  for (auto& key : state().frame_key) key = {-1, -1, -1};
}

int refuse(const char* function, const std::string& reason) {
  std::cerr << "roc_model: " << function << ": " << reason << "\n";
  return -1;
}

}  // namespace

extern "C" {

int roc_model_load(const char* path) {
  State& current = state();
  current.cursor.reset();
  current.model.reset();
  for (auto& key : current.frame_key) key = {-1, -1, -1};
  current.errors_key = {-1, -1};
  current.warned = false;
  try {
    current.model = roc::Model::load(path == nullptr ? "" : path);
    current.cursor = std::make_unique<roc::BridgeCursor>(*current.model);
    return 0;
  } catch (const std::exception& error) {
    std::cerr << "roc_model: " << error.what() << "\n";
    return 1;
  }
}

int roc_model_param(const char* name) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || name == nullptr) return -1;
  const roc::Scenario& scenario = loaded->scenario();
  const std::string key = name;
  if (key == "matrix") return scenario.matrix;
  if (key == "frames") return scenario.frames;
  if (key == "trains") return scenario.trains;
  if (key == "lead") return scenario.lead;
  if (key == "gap") return scenario.gap;
  if (key == "frame_period") return scenario.frame_period;
  if (key == "expect_drops") return scenario.expect_drops ? 1 : 0;
  if (key == "expect_own_pixels") return scenario.expect_own_pixels ? 1 : 0;
  if (key == "seed") return static_cast<int>(scenario.seed & 0x7FFFFFFF);
  if (key == "pattern_errors") return scenario.pattern_error_ppm;
  if (key == "jitter") return scenario.jitter_ps;
  if (key == "integer_moves") return scenario.integer_moves() ? 1 : 0;
  std::cerr << "roc_model: unknown parameter '" << key << "'\n";
  return -1;
}

int roc_model_train_slots(int train) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains) return -1;
  return static_cast<int>(loaded->stream().train_slots(train));
}

int roc_model_link_word(int train, int link, int slot) {
  const roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  return static_cast<int>(loaded->stream().word(train, link, slot));
}

int roc_model_trained(int train, int link) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains || link < 0 ||
      link >= roc::kLinks)
    return -1;
  return loaded->stream().trained(train, link) ? 1 : 0;
}

int roc_model_pattern_word(int index) { return static_cast<int>(roc::pattern_word(index)); }

int roc_model_pattern_error(int train, int link, int index) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || index < 0) return -1;
  State& current = state();
  if (current.errors_key != std::make_pair(train, link)) {
    current.errors = loaded->stream().pattern_errors(train, link);
    current.errors_key = {train, link};
  }
  if (index >= static_cast<int>(current.errors.size())) return -1;
  return static_cast<int>(current.errors[index]);
}

// Moves of the scenario in slot order, so relocks taken from the design leave them alone
const roc::PhaseMove* phase_move(int train, int link, int index) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || index < 0) return nullptr;
  std::vector<const roc::PhaseMove*> moves;
  for (const roc::PhaseMove& move : loaded->scenario().phase_moves)
    if (move.train == train && move.link == link) moves.push_back(&move);
  std::stable_sort(moves.begin(), moves.end(),
                   [](const roc::PhaseMove* a, const roc::PhaseMove* b) { return a->slot < b->slot; });
  return index < static_cast<int>(moves.size()) ? moves[index] : nullptr;
}

int roc_model_phase_move(int train, int link, int index) {
  const roc::PhaseMove* move = phase_move(train, link, index);
  return move == nullptr ? -1 : static_cast<int>(move->slot << 4) | move->bits;
}

int roc_model_phase_eighths(int train, int link, int index) {
  const roc::PhaseMove* move = phase_move(train, link, index);
  return move == nullptr ? -1 : move->eighths;
}

int roc_model_bit_offset(int train, int link) {
  const roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  return loaded->scenario().trained_phase(train, link);
}

int roc_model_frame_count(int train) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains) return -1;
  return static_cast<int>(loaded->frames(train).size());
}

int roc_model_frame_slot(int train, int frame) {
  const roc::Model* loaded = model();
  const roc::FrameRecord* record = loaded == nullptr ? nullptr : loaded->frame(train, frame);
  return record == nullptr ? -1 : static_cast<int>(record->start);
}

int roc_model_present(int train, int frame) {
  const roc::Model* loaded = model();
  const roc::FrameRecord* record = loaded == nullptr ? nullptr : loaded->frame(train, frame);
  return record == nullptr ? -1 : static_cast<int>(record->present);
}

int roc_model_frame_number(int train, int index) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || index < 0) return -1;
  const auto& records = loaded->frames(train);
  return index < static_cast<int>(records.size()) ? records[index].number : -1;
}

int roc_model_asic_frame(int train, int frame) {
  const roc::Model* loaded = model();
  const roc::FrameRecord* record = loaded == nullptr ? nullptr : loaded->frame(train, frame);
  return record == nullptr ? -1 : record->asic_frame;
}

int roc_model_abandoned_slot(int train, int frame) {
  const roc::Model* loaded = model();
  const roc::FrameRecord* record = loaded == nullptr ? nullptr : loaded->frame(train, frame);
  return record == nullptr ? -1 : static_cast<int>(record->abandoned);
}

int roc_model_logical_lane(int train, int frame, int row) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || frame < 0 || row < 0) return -1;
  return roc::logical_lane(loaded->matrix(), frame, row);
}

int roc_model_lane_frame_length() {
  const roc::Model* loaded = model();
  return loaded == nullptr ? -1 : roc::lane_frame_length(loaded->matrix());
}

int roc_model_lane_frame_byte(int train, int frame, int row, int overrun, int index) {
  const roc::Model* loaded = model();
  if (loaded == nullptr) return -1;

  State& current = state();
  const int flag = overrun != 0 ? 1 : 0;
  const auto key = std::make_tuple(train, frame, row);
  if (key != current.frame_key[flag]) {
    current.frame_bytes[flag] = loaded->lane_frame(train, frame, row, flag != 0);
    current.frame_key[flag] = key;
  }
  const std::vector<std::uint8_t>& bytes = current.frame_bytes[flag];
  if (index < 0 || index >= static_cast<int>(bytes.size())) return -1;
  return bytes[index];
}

// LANE MAP, CORE RESETS AND RELOCKS

int roc_model_map_switch(int train, int sequence, int logical, int physical) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->map_switch({train, sequence, logical, physical}, reason)) return refuse("map_switch", reason);
  return 0;
}

int roc_model_physical_lane(int train, int sequence) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains || sequence < 0) return -1;
  return loaded->physical_lane(train, sequence);
}

int roc_model_core_cut(int train, int logical, int last_sequence) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->core_cut(train, logical, last_sequence, reason)) return refuse("core_cut", reason);
  return 0;
}

int roc_model_lane_frame_lost(int train, int frame, int row) {
  const roc::Model* loaded = model();
  return loaded == nullptr ? -1 : loaded->lane_frame_lost(train, frame, row);
}

int roc_model_relock(int train, int link, int slot, int delay_bits) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->relock(train, link, slot, delay_bits, reason)) return refuse("relock", reason);
  forget_lane_frames();
  return 0;
}

int roc_model_scan(int train, int link, int first_slot, int end_slot) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->scan(train, link, first_slot, end_slot, reason)) return refuse("scan", reason);
  forget_lane_frames();
  return 0;
}

int roc_model_move_read(int train, int link, int slot, int bits) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->move_read(train, link, slot, bits, reason)) return refuse("move_read", reason);
  forget_lane_frames();
  return 0;
}

int roc_model_trained_delay(int train, int link, int delay_bits) {
  roc::Model* loaded = model();
  if (loaded == nullptr) return -1;
  std::string reason;
  if (!loaded->trained_delay(train, link, delay_bits, reason)) return refuse("trained_delay", reason);
  forget_lane_frames();
  return 0;
}

int roc_model_check_expectations(int train) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains) return -1;
  try {
    loaded->check_expectations(train);
  } catch (const std::exception& error) {
    return refuse("check_expectations", error.what());
  }
  return 0;
}

// Failed links of the train's images, each printed, or -1
int roc_model_check_own_pixels(int train) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains) return -1;
  try {
    const std::vector<std::string> failures = roc::check_own_pixels(*loaded, train);
    for (const std::string& failure : failures) std::cerr << "roc_model: own pixels: " << failure << "\n";
    return static_cast<int>(failures.size());
  } catch (const std::exception& error) {
    return refuse("check_own_pixels", error.what());
  }
}

int roc_model_bridge_entry(int train, int link, int slot) {
  const roc::Model* loaded = model();
  if (loaded == nullptr || train < 0 || train >= loaded->scenario().trains || link < 0 ||
      link >= roc::kLinks || slot < 0)
    return -1;
  return static_cast<int>(state().cursor->entry(train, link, slot).bits());
}

int roc_model_encode_symbol(int value, int control, int disparity) {
  const auto byte = static_cast<std::uint8_t>(value);
  if (control != 0 && !roc::is_control_valid(byte)) return -1;
  bool positive = disparity != 0;
  const std::uint16_t symbol = roc::encode_8b10b(byte, control != 0, positive);
  return symbol | (positive ? 1 << 10 : 0);
}

int roc_model_decode_symbol(int symbol, int disparity) {
  bool positive = disparity != 0;
  const roc::Decoded decoded = roc::decode_8b10b(static_cast<std::uint16_t>(symbol & 0x3FF), positive);
  if (!decoded.valid) return -1;
  return decoded.byte | (decoded.control ? 1 << 8 : 0) | (positive ? 1 << 9 : 0);
}

}  // extern "C"
