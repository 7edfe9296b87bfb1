#include "roc/own_pixels.h"

#include <algorithm>

#include "roc/model.h"
#include "roc/order.h"
#include "roc/pixel.h"

namespace roc {

namespace {

// Pixels that would match when the link were read one word late (+1) or early (-1), edges left out
bool shifted_match(const std::vector<unsigned>& words, const std::vector<int>& pixels, int shift) {
  const int count = static_cast<int>(words.size());
  for (int word = 1; word + 1 < count; ++word)
    if (pixels[word] != static_cast<int>(words[word + shift] & kValueMask)) return false;
  return count > 2;
}

}  // namespace

std::vector<unsigned> asic_words(const Scenario& scenario, int train, int frame, int link) {
  const auto override = scenario.pattern_at.find({link, train, frame});
  const Pattern& pattern = override == scenario.pattern_at.end() ? scenario.pattern : override->second;
  std::vector<unsigned> words(scenario.frame_words());
  for (int word = 0; word < scenario.frame_words(); ++word) {
    unsigned value = pattern.value;
    if (pattern.kind == PatternKind::random)
      value = pixel_value(scenario.seed, static_cast<unsigned>(train), static_cast<unsigned>(frame),
                          static_cast<unsigned>(link), static_cast<unsigned>(word));
    words[word] = kStartBit | (value & kValueMask);
  }
  return words;
}

bool fault_changes_frame(const Scenario& scenario, int train, int frame, int link) {
  const std::vector<unsigned> words = asic_words(scenario, train, frame, link);
  const long first = scenario.frame_slot(train, frame) + scenario.link_skew(train, link);
  for (const Fault& fault : scenario.faults) {
    if (fault.link != link || fault.train != train) continue;
    const long from = std::max(fault.first, first);
    const long to = std::min(fault.last, first + scenario.frame_words() - 1);
    for (long slot = from; slot <= to; ++slot) {
      const unsigned sent = words[slot - first];
      const unsigned line = fault.kind == FaultKind::stuck_low    ? 0u
                            : fault.kind == FaultKind::stuck_high ? kWordMask
                                                                  : sent & kValueMask;
      if (line != sent) return true;
    }
  }
  return false;
}

std::vector<std::string> check_own_pixels(const Scenario& scenario, int train, const FrameRecord& record,
                                          const std::vector<std::vector<std::uint16_t>>& rows) {
  const int matrix = scenario.matrix;
  std::vector<std::string> failures;
  const std::string where = "train " + std::to_string(train) + " frame " + std::to_string(record.number);
  if (static_cast<int>(rows.size()) != image_rows(matrix)) {
    failures.push_back(where + ": " + std::to_string(rows.size()) + " rows, expected " +
                       std::to_string(image_rows(matrix)));
    return failures;
  }
  if (record.number < 0 || record.number >= scenario.frames) {
    if ((record.present & ~record.unconfirmed) != 0)
      failures.push_back(where + ": the ASICs send no frame " + std::to_string(record.number));
    return failures;
  }

  // PIXELS OF EACH LINK IN READOUT ORDER
  std::vector<std::vector<int>> pixels(kLinks, std::vector<int>(scenario.frame_words(), -1));
  for (int row = 0; row < image_rows(matrix); ++row) {
    if (static_cast<int>(rows[row].size()) != image_columns(matrix)) {
      failures.push_back(where + ": row " + std::to_string(row) + " has " + std::to_string(rows[row].size()) +
                         " pixels");
      return failures;
    }
    for (int column = 0; column < image_columns(matrix); ++column) {
      const PixelSource source = image_source(matrix, {row, column});
      pixels[source.asic][source.word] = rows[row][column];
    }
  }

  // CONFIRMED LINKS
  for (int link = 0; link < kLinks; ++link) {
    const bool present = ((record.present >> link) & 1u) != 0;
    const bool unconfirmed = ((record.unconfirmed >> link) & 1u) != 0;
    if (!present || unconfirmed) continue;
    const std::string name = where + " link " + std::to_string(link);
    if (fault_changes_frame(scenario, train, record.number, link)) {
      failures.push_back(name + ": present and confirmed, but a fault changed words of ASIC frame " +
                         std::to_string(record.number));
      continue;
    }
    const std::vector<unsigned> words = asic_words(scenario, train, record.number, link);
    int wrong = 0;
    for (int word = 0; word < scenario.frame_words(); ++word)
      if (pixels[link][word] != static_cast<int>(words[word] & kValueMask)) ++wrong;
    if (wrong == 0) continue;
    std::string text = name + ": " + std::to_string(wrong) + " of " + std::to_string(scenario.frame_words()) +
                       " pixels are not those of ASIC frame " + std::to_string(record.number);
    if (shifted_match(words, pixels[link], 1)) text += ", they are its words one later";
    if (shifted_match(words, pixels[link], -1)) text += ", they are its words one earlier";
    failures.push_back(text);
  }
  return failures;
}

std::vector<std::string> check_own_pixels(const Model& model, int train) {
  std::vector<std::string> failures;
  for (const FrameRecord& record : model.frames(train)) {
    std::vector<std::vector<std::uint16_t>> rows;
    for (int row = 0; row < image_rows(model.matrix()); ++row)
      rows.push_back(model.image_row(train, record.number, row));
    const std::vector<std::string> found = check_own_pixels(model.scenario(), train, record, rows);
    failures.insert(failures.end(), found.begin(), found.end());
  }
  return failures;
}

}  // namespace roc
