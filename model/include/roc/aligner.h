#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "roc/pixel.h"
#include "roc/receiver.h"

namespace roc {

struct FrameRecord {
  int number = 0;
  long start = 0;
  std::uint16_t present = 0;
  std::uint16_t unconfirmed = 0;  // present links not confirmed since their last loss of signal
  std::array<int, kLinks> select{};  // raw slot of nominal slot k is k + select, -1 to 1
  long abandoned = -1;  // start of the provisional frame that this one restarted, -1 for none
  int asic_frame = -1;  // ASIC frame it was cut from, set by the model, -1 for none
};

using SlotKinds = std::array<SlotKind, kLinks>;

inline constexpr std::uint16_t kAllLinks = 0xFFFF;
inline constexpr int kRisingLinks = 3;

// Frame state of the core, fed with the kinds of all links one slot at a time. The core reads the
// bridges one slot late, so it sees the raw kinds of the next slot as well and can take a link's
// entry from one slot earlier or later.
class FrameAligner {
 public:
  // period: the set frame period in slots, 0 or less than a frame to measure it
  FrameAligner(int matrix, int frames, long period = 0);

  // realigned: links whose entry of this slot carries the realigned event, next_realigned the
  // same for the next slot
  void step(long slot, const SlotKinds& kinds, const SlotKinds& next, std::uint16_t realigned,
            std::uint16_t next_realigned = 0);
  void step(long slot, const SlotKinds& kinds) { step(slot, kinds, kinds, 0); }
  bool in_frame() const { return in_frame_; }
  bool provisional() const { return provisional_; }
  bool busy() const { return in_frame_ || closing_; }
  // A set period forces a start at every grid slot until the numbers run out, after the end of
  // the readout as well
  bool forcing() const { return fixed_period_ && starts_ > 0 && !finished_; }
  bool finished() const { return finished_; }
  std::uint16_t eligible() const { return eligible_; }
  std::uint16_t unconfirmed() const { return unconfirmed_; }
  int select(int link) const { return select_[link]; }
  const std::vector<FrameRecord>& records() const { return records_; }

 private:
  std::uint16_t start_group() const;
  bool starts_after_end(const SlotKinds& kinds, const SlotKinds& next, std::uint16_t group) const;
  bool starts_on_rise(const SlotKinds& kinds, std::uint16_t rising, std::uint16_t group) const;
  SlotKind raw(int link, int from_slot, const SlotKinds& kinds, const SlotKinds& next) const;
  bool rises(int link, int from_slot, const SlotKinds& kinds, const SlotKinds& next) const;
  int next_number(long slot) const;
  int number_after(int number, long from, long slot) const;
  bool on_grid(long slot) const;
  bool restarts_anywhere() const;
  bool second_measured() const;
  bool open(long slot, bool gap_shown) const;
  bool grid_point(long slot) const;
  void unconfirm(int link);

  int frame_words_;
  int frames_;
  bool finished_ = false;
  bool in_frame_ = false;
  bool closing_ = false;      // frame ended, its check after the end is due in this slot
  bool provisional_ = false;  // started after a frame end with no confirmed link eligible, or forced
  bool forced_ = false;       // started on the grid by force
  bool without_gap_ = false;  // started in the first slot after a frame end
  bool flag_all_ = false;     // same, in a train with a measured gap, so every link is flagged
  bool doubtful_ = false;     // may hold the return from a dropout
  long position_ = 0;

  // FRAME NUMBERS
  int starts_ = 0;          // final frame starts of the train
  long first_start_ = 0;
  long last_start_ = 0;
  long restart_base_ = 0;   // grid slot that the current frame's number stands for
  long grid_start_ = 0;     // last start that was neither provisional nor a restart
  long period_ = 0;         // slots from the first to the second frame start, 0 until known
  bool fixed_period_ = false;  // period set from slot 0, never measured
  bool left_ = false;       // last frame ended with no link PIXEL
  bool held_ = false;       // same with the period known, so the grid forces the next start
  int last_number_ = 0;
  bool fall_open_ = false;  // frame started at a rise that counted a frame unseen, no fall yet
  long fall_start_ = 0;     // start before that frame, and its number
  int fall_number_ = 0;
  bool renumbered_ = false; // the frame took a lower number at the links' fall
  bool lower_due_ = false;  // it takes it in this slot
  int lower_number_ = 0;
  long lower_began_ = 0;
  long last_fall_ = -1;     // last slot in which the links fell idle
  long fall_low_ = -1;      // same, at the start of the frame

  // GAP AFTER A WHOLE FRAME
  long run_;                  // slots since the last rise of the eligible links, up to a frame
  bool full_run_ = false;     // their gap came exactly one frame after that rise
  int run_number_ = -1;       // number of the ASIC frame that their last common rise began
  bool idle_before_;          // more eligible links IDLE than PIXEL in the slot before

  FrameRecord current_;
  std::uint16_t eligible_ = kAllLinks;
  SlotKinds before_;          // raw kinds of the slot before
  SlotKinds two_before_;      // and of the slot before that
  std::array<std::uint16_t, 3> realigned_{};  // realigned events of the raw slots before, now and next
  std::uint16_t consumed_ = 0;  // realigned events of the next slot that a correction took
  std::uint16_t forced_corrected_ = 0;  // links that the last forced start corrected
  std::array<int, kLinks> select_{};
  std::uint16_t unconfirmed_ = 0;
  std::vector<FrameRecord> records_;
};

// Overrun flag of an image taken by the crossbar, with last_whole -1 when no image of the
// train has been copied whole yet
bool overrun_flag(int frame, int last_whole);

// Flags of the images of one train that were copied whole, in the order they were taken
std::vector<bool> overrun_flags(const std::vector<int>& whole_frames);

}  // namespace roc
