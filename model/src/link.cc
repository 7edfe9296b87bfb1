#include "roc/link.h"

#include <algorithm>

#include "roc/pixel.h"

namespace roc {

LinkStream::LinkStream(const Scenario& scenario)
    : scenario_(scenario),
      frame_slots_(scenario.trains),
      faults_(scenario.trains, std::vector<std::vector<const Fault*>>(kLinks)),
      patterns_(scenario.trains, std::vector<std::vector<Pattern>>(kLinks)),
      skews_(scenario.trains, std::vector<int>(kLinks, 0)),
      trained_(scenario.trains, std::vector<bool>(kLinks, true)),
      moves_(scenario.trains, std::vector<std::vector<PhaseMove>>(kLinks)) {
  for (int train = 0; train < scenario.trains; ++train) {
    long slot = 0;
    for (int frame = 0; frame < scenario.frames; ++frame) {
      slot += scenario.idle_before(train, frame);
      frame_slots_[train].push_back(slot);
      slot += scenario.frame_words();
    }
  }
  for (const Fault& fault : scenario.faults) faults_[fault.train][fault.link].push_back(&fault);

  for (const auto& [key, pattern] : scenario.pattern_at) {
    const auto [link, train, frame] = key;
    std::vector<Pattern>& frames = patterns_[train][link];
    if (frames.empty()) frames.assign(scenario.frames, scenario.pattern);
    frames[frame] = pattern;
  }
  for (const auto& [key, words] : scenario.skew) skews_[key.second][key.first] = words;
  for (const auto& [link, train] : scenario.untrained) trained_[train][link] = false;

  for (const PhaseMove& move : scenario.phase_moves) moves_[move.train][move.link].push_back(move);
  for (auto& links : moves_)
    for (auto& moves : links)
      std::stable_sort(moves.begin(), moves.end(),
                [](const PhaseMove& a, const PhaseMove& b) { return a.slot < b.slot; });
}

long LinkStream::train_slots(int train) const {
  return scenario_.train_slots(train);
}

bool LinkStream::trained(int train, int link) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return false;
  return trained_[train][link];
}

unsigned LinkStream::clean_word(int train, int link, long slot) const {
  const long sent = slot - skews_[train][link];
  if (sent < 0) return 0;

  const std::vector<long>& starts = frame_slots_[train];
  const auto after = std::upper_bound(starts.begin(), starts.end(), sent);
  if (after == starts.begin()) return 0;
  const int frame = static_cast<int>(after - starts.begin()) - 1;
  const long word = sent - starts[frame];
  if (word >= scenario_.frame_words()) return 0;

  const std::vector<Pattern>& overrides = patterns_[train][link];
  const Pattern& pattern = overrides.empty() ? scenario_.pattern : overrides[frame];
  unsigned value = pattern.value;
  if (pattern.kind == PatternKind::random) {
    value = pixel_value(scenario_.seed, static_cast<unsigned>(train), static_cast<unsigned>(frame),
                        static_cast<unsigned>(link), static_cast<unsigned>(word));
  }
  return kStartBit | value;
}

unsigned LinkStream::word(int train, int link, long slot) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks || slot < 0) return 0;

  unsigned word = clean_word(train, link, slot);
  for (const Fault* fault : faults_[train][link]) {
    if (slot < fault->first || slot > fault->last) continue;
    switch (fault->kind) {
      case FaultKind::stuck_low:
        word = 0;
        break;
      case FaultKind::stuck_high:
        word = kWordMask;
        break;
      case FaultKind::start_error:
        word &= kValueMask;
        break;
      case FaultKind::word:
        word = fault->value;
        break;
    }
  }
  return word;
}

bool LinkStream::moved(int train, int link) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return false;
  return !moves_[train][link].empty();
}

const std::vector<PhaseMove>& LinkStream::moves(int train, int link) const {
  static const std::vector<PhaseMove> none;
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return none;
  return moves_[train][link];
}

void LinkStream::set_move_bits(int train, int link, std::size_t index, int bits) {
  moves_.at(train).at(link).at(index).bits = bits;
}

// Bit b is inverted when output key + 1 of splitmix64 started at the seed, modulo one million, is
// below the rate. Bit 63 of the key keeps these draws apart from the pixel values.
std::vector<long> LinkStream::pattern_errors(int train, int link) const {
  std::vector<long> bits;
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return bits;
  for (const PatternError& error : scenario_.pattern_errors)
    if (error.train == train && error.link == link) bits.push_back(error.bit);

  const auto rate = static_cast<std::uint64_t>(scenario_.pattern_error_ppm);
  if (rate > 0) {
    const std::uint64_t base = (std::uint64_t{1} << 63) | (static_cast<std::uint64_t>(train & 0xFFFF) << 40) |
                               (static_cast<std::uint64_t>(link & 0xF) << 32);
    for (long bit = 0; bit < kTrainingBits; ++bit) {
      const std::uint64_t key = base | static_cast<std::uint64_t>(bit);
      if (mix64(scenario_.seed + (key + 1) * 0x9E3779B97F4A7C15ull) % 1000000 < rate) bits.push_back(bit);
    }
  }
  std::sort(bits.begin(), bits.end());
  bits.erase(std::unique(bits.begin(), bits.end()), bits.end());
  return bits;
}

// A move holds the line at its last bit for the added bit times, then the words follow later.
long LinkStream::sent_position(int train, int link, long position) const {
  long added = 0;
  for (const PhaseMove& move : moves_[train][link]) {
    const long from = 10 * move.slot + added;
    if (position < from) break;
    if (position < from + move.bits) {
      position = 10 * move.slot - 1;
      added = 0;
      break;
    }
    added += move.bits;
  }
  return position - added;
}

unsigned long long LinkStream::bits_at(int train, int link, long position, int count) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return 0;
  unsigned long long value = 0;
  long cached_slot = -1;
  unsigned cached_word = 0;
  for (int bit = 0; bit < count; ++bit) {
    const long sent = sent_position(train, link, position + bit);
    unsigned line = 0;
    if (sent >= 0) {
      if (sent / 10 != cached_slot) {
        cached_slot = sent / 10;
        cached_word = word(train, link, cached_slot);
      }
      line = (cached_word >> (9 - sent % 10)) & 1u;
    }
    value = (value << 1) | line;
  }
  return value;
}

unsigned LinkStream::word_at(int train, int link, long slot, int offset) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return 0;
  if (offset == 0 && moves_[train][link].empty()) return word(train, link, slot);
  return static_cast<unsigned>(bits_at(train, link, 10 * slot + offset, 10));
}

}  // namespace roc
