#include <algorithm>
#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <thread>
#include <utility>
#include <vector>

#include "roc/aligner.h"

namespace {

constexpr int kMatrix = 16;
constexpr long kWords = kMatrix * kMatrix;
constexpr int kFrames = 12;
constexpr long kLead = 12;
constexpr int kExamples = 5;

struct Dropout {
  long first;
  long last;
};

struct Train {
  long lead = kLead;
  std::vector<int> gaps;  // idle words after each frame but the last
  std::vector<Dropout> dropouts;

  int frames() const { return static_cast<int>(gaps.size()) + 1; }
  long period() const { return kWords + gaps[0]; }

  long start(int frame) const {
    long slot = lead;
    for (int earlier = 0; earlier < frame; ++earlier) slot += kWords + gaps[earlier];
    return slot;
  }

  bool dropout_in(long first, long last) const {
    for (const Dropout& dropout : dropouts)
      if (dropout.first <= last && dropout.last >= first) return true;
    return false;
  }
};

std::vector<int> constant_gaps(int gap, int frames = kFrames) { return std::vector<int>(frames - 1, gap); }

std::vector<int> two_gaps(int first, int later, int from, int frames = kFrames) {
  std::vector<int> gaps(frames - 1, later);
  for (int frame = 0; frame < from && frame < frames - 1; ++frame) gaps[frame] = first;
  return gaps;
}

// KINDS AND RUN
std::vector<roc::SlotKind> slot_kinds(const Train& train, long slots) {
  std::vector<roc::SlotKind> kinds(slots, roc::SlotKind::idle);
  for (int frame = 0; frame < train.frames(); ++frame) {
    const long first = train.start(frame);
    for (long slot = first; slot < first + kWords && slot < slots; ++slot) kinds[slot] = roc::SlotKind::pixel;
  }
  for (const Dropout& dropout : train.dropouts)
    for (long slot = std::max(0L, dropout.first); slot <= dropout.last && slot < slots; ++slot)
      kinds[slot] = roc::SlotKind::idle;
  return kinds;
}

// Idle slots after the readout let forced starts use up the numbers left
long run_length(const Train& train) { return train.start(train.frames() - 1) + kWords + 4 * train.period(); }

void run_slots(roc::FrameAligner& aligner, const std::vector<roc::SlotKind>& kinds, long first, long last) {
  roc::SlotKinds now;
  roc::SlotKinds next;
  for (long slot = first; slot <= last && !aligner.finished(); ++slot) {
    now.fill(kinds[slot]);
    next.fill(kinds[slot + 1]);
    aligner.step(slot, now, next, 0, 0);
  }
}

std::vector<roc::FrameRecord> run(const Train& train) {
  const long slots = run_length(train);
  const auto kinds = slot_kinds(train, slots + 1);
  roc::FrameAligner aligner(kMatrix, train.frames(), 0);
  run_slots(aligner, kinds, 0, slots - 1);
  return aligner.records();
}

// TEXT
std::string gaps_text(const std::vector<int>& gaps) {
  std::string text;
  for (std::size_t index = 0; index < gaps.size();) {
    std::size_t end = index;
    while (end < gaps.size() && gaps[end] == gaps[index]) ++end;
    if (!text.empty()) text += ' ';
    text += std::to_string(gaps[index]);
    if (end - index > 1) text += 'x' + std::to_string(end - index);
    index = end;
  }
  return text;
}

// Slot as an offset from a frame start, from the next one for a slot in a gap
std::string place(const Train& train, long slot) {
  int frame = 0;
  while (frame + 1 < train.frames() && train.start(frame) + kWords <= slot) ++frame;
  const long offset = slot - train.start(frame);
  return "frame " + std::to_string(frame) + (offset < 0 ? " " : " +") + std::to_string(offset);
}

std::string train_text(const Train& train) {
  std::string text = "gaps " + gaps_text(train.gaps);
  for (const Dropout& dropout : train.dropouts) {
    text += ", dropout " + std::to_string(dropout.first) + "-" + std::to_string(dropout.last) + " (" +
            place(train, dropout.first) + " to " + place(train, dropout.last) + ")";
  }
  return text;
}

std::string mask_text(std::uint16_t mask) {
  char text[8];
  std::snprintf(text, sizeof text, "%04x", mask);
  return text;
}

// INVARIANTS
// Each check returns the first fault it finds, empty when it holds.

// No present and confirmed link carries words other than those of the ASIC frame of its number
std::string check_words(const Train& train, const std::vector<roc::FrameRecord>& records) {
  for (const roc::FrameRecord& record : records) {
    const auto confirmed = static_cast<std::uint16_t>(record.present & ~record.unconfirmed);
    for (int link = 0; link < roc::kLinks; ++link) {
      if (((confirmed >> link) & 1u) == 0) continue;
      const std::string image = "image " + std::to_string(record.number);
      if (record.number < 0 || record.number >= train.frames()) return image + " has no ASIC frame";
      const long first = train.start(record.number);
      const long raw = record.start + record.select[link];
      if (raw != first) {
        return image + " link " + std::to_string(link) + " confirmed from raw slot " + std::to_string(raw) +
               ", ASIC frame at " + std::to_string(first);
      }
      if (train.dropout_in(first, first + kWords - 1)) return image + " confirmed across the dropout";
    }
  }
  return {};
}

// Every frame is sent in rising order, except one whose first half period a dropout covers
std::string check_sent(const Train& train, const std::vector<roc::FrameRecord>& records) {
  for (std::size_t index = 1; index < records.size(); ++index) {
    if (records[index].number <= records[index - 1].number) {
      return "image " + std::to_string(records[index].number) + " after image " +
             std::to_string(records[index - 1].number);
    }
  }
  const long half = (train.period() + 1) / 2;
  for (int frame = 0; frame < train.frames(); ++frame) {
    const bool sent = std::any_of(records.begin(), records.end(),
                                  [frame](const roc::FrameRecord& record) { return record.number == frame; });
    if (sent) continue;
    const long first = train.start(frame);
    const bool excused = std::any_of(train.dropouts.begin(), train.dropouts.end(), [&](const Dropout& dropout) {
      return dropout.first <= first && dropout.last >= first + half - 1;
    });
    if (!excused) return "frame " + std::to_string(frame) + " not sent";
  }
  return {};
}

// A frame two periods after the return of the last dropout, or one after an earlier return whose
// words end before the next dropout, must be right. Without dropouts every frame must be.
bool settled(const Train& train, int frame) {
  const long first = train.start(frame);
  const long period = train.period();
  if (train.dropouts.empty()) return true;
  for (std::size_t index = 0; index < train.dropouts.size(); ++index) {
    if (first < train.dropouts[index].last + 1 + 2 * period) continue;
    const bool next_after = index + 1 == train.dropouts.size() ||
                            train.dropouts[index + 1].first > first + kWords - 1;
    if (next_after) return true;
  }
  return false;
}

std::string check_settled(const Train& train, const std::vector<roc::FrameRecord>& records) {
  for (int frame = 0; frame < train.frames(); ++frame) {
    if (!settled(train, frame)) continue;
    const std::string name = "frame " + std::to_string(frame);
    const auto found = std::find_if(records.begin(), records.end(),
                                    [frame](const roc::FrameRecord& record) { return record.number == frame; });
    if (found == records.end()) return name + " not sent";
    const long first = train.start(frame);
    if (found->start != first)
      return name + " starts at " + std::to_string(found->start) + ", ASIC frame at " + std::to_string(first);
    if (found->present != roc::kAllLinks) return name + " present " + mask_text(found->present);
    const bool gap_before = frame == 0 ? train.lead > 0 : train.gaps[frame - 1] > 0;
    if (gap_before && found->unconfirmed != 0) return name + " unconfirmed " + mask_text(found->unconfirmed);
  }
  return {};
}

struct Verdict {
  std::string words;
  std::string sent;
  std::string settled;
};

Verdict judge(const Train& train, const std::vector<roc::FrameRecord>& records) {
  return {check_words(train, records), check_sent(train, records), check_settled(train, records)};
}

// FAMILIES
// A group shares the gaps and the fixed dropouts, so the slots before the earliest variant are
// stepped once and the aligner is copied for each variant. A group without variants is one case.
struct Group {
  Train train;
  std::vector<Dropout> variants;
};

struct Grid {
  long first;  // first slot of the dropout
  long last;
  long step;
  long length_step;
};

void add_dropouts(std::vector<Group>& groups, const Train& train, const Grid& grid) {
  for (long first = grid.first; first <= grid.last; first += grid.step) {
    Group group{train, {}};
    for (long length = 0; length <= 2 * train.period(); length += grid.length_step)
      group.variants.push_back({first, first + length});
    groups.push_back(group);
  }
}

Train train_with(std::vector<int> gaps) {
  Train train;
  train.gaps = std::move(gaps);
  return train;
}

std::vector<std::vector<int>> gap_sets(char family) {
  std::vector<std::vector<int>> sets;
  switch (family) {
    case 'A':
      for (int gap : {2, 5, 11, 16}) sets.push_back(constant_gaps(gap));
      break;
    case 'B':
      for (int first : {5, 9, 11, 16})
        for (int later : {0, first - 4, first + 5, first + 50})
          if (later >= 0) sets.push_back(two_gaps(first, later, 1));
      break;
    case 'C':
      for (int gap : {8, 12, 16, 19})
        for (int frame : {2, 3}) {
          auto gaps = constant_gaps(gap);
          gaps[frame] = 0;
          sets.push_back(gaps);
        }
      break;
    case 'D':
      for (int first : {0, 1})
        for (int from : {2, 3}) {
          for (int later : {0, 9, 10, 16, 34}) sets.push_back(two_gaps(first, later, from));
          auto mixed = two_gaps(first, 10, from);
          mixed[from] = 9;
          sets.push_back(mixed);
        }
      break;
    case 'E':
      sets.push_back(constant_gaps(11));
      break;
  }

  std::vector<std::vector<int>> unique;
  for (const auto& gaps : sets)
    if (std::find(unique.begin(), unique.end(), gaps) == unique.end()) unique.push_back(gaps);
  return unique;
}

std::vector<Group> family_groups(char family, bool quick) {
  std::vector<Group> groups;

  // No dropout, for every gap set of the other families
  if (family == 'F') {
    std::vector<std::vector<int>> seen;
    for (char other : {'A', 'B', 'C', 'D', 'E'})
      for (const auto& gaps : gap_sets(other)) {
        if (std::find(seen.begin(), seen.end(), gaps) != seen.end()) continue;
        seen.push_back(gaps);
        groups.push_back({train_with(gaps), {}});
      }
    return groups;
  }

  const long coarse = quick ? 9 : 1;
  for (const auto& gaps : gap_sets(family)) {
    const Train train = train_with(gaps);
    const long period = train.period();
    switch (family) {
      case 'A':
        add_dropouts(groups, train, {train.start(1) + kWords - period, train.start(4) + kWords - 1,
                                     quick ? 41 : 1, quick ? 23 : 1});
        break;
      case 'B':
        add_dropouts(groups, train, {train.start(2) + kWords - period, train.start(4) + kWords - 1,
                                     quick ? 71 : 1, quick ? 41 : 5});
        break;
      case 'C': {
        const int gapless = static_cast<int>(std::find(gaps.begin(), gaps.end(), 0) - gaps.begin());
        add_dropouts(groups, train, {train.start(gapless) - period, train.start(gapless + 1) + kWords - 1,
                                     quick ? 43 : 1, quick ? 37 : 3});
        break;
      }
      case 'D':
        add_dropouts(groups, train, {train.start(2) - 32, train.start(4) + kWords - 1,
                                     quick ? 83 : 2, quick ? 41 : 4});
        break;
      case 'E':
        // First dropout across the start of frame 2, the second across that of frame 3, 4 or 5
        for (long before : {1L, 11L, 40L})
          for (long after = 0; after <= 2 * period; after += 9 * coarse) {
            Group group{train, {}};
            group.train.dropouts.push_back({train.start(2) - before, train.start(2) + after});
            for (int frame : {3, 4, 5})
              for (long second_before : {1L, 11L, 40L})
                for (long second_after = 0; second_after <= 2 * period; second_after += 4 * coarse) {
                  const Dropout second{train.start(frame) - second_before, train.start(frame) + second_after};
                  if (second.first > train.start(2) + after + 1) group.variants.push_back(second);
                }
            if (!group.variants.empty()) groups.push_back(group);
          }
        break;
    }
  }

  return groups;
}

// SWEEP
struct Tally {
  long cases = 0;
  long failed[3] = {0, 0, 0};
  std::string example[3];  // first fault of the group for each invariant
};

Tally run_group(const Group& group) {
  Tally tally;
  const auto record = [&tally](const Train& train, const Verdict& verdict) {
    ++tally.cases;
    const std::string* faults[3] = {&verdict.words, &verdict.sent, &verdict.settled};
    for (int check = 0; check < 3; ++check) {
      if (faults[check]->empty()) continue;
      if (tally.failed[check]++ == 0) tally.example[check] = train_text(train) + ": " + *faults[check];
    }
  };

  if (group.variants.empty()) {
    record(group.train, judge(group.train, run(group.train)));
    return tally;
  }

  long earliest = group.variants.front().first;
  for (const Dropout& variant : group.variants) earliest = std::min(earliest, variant.first);
  const auto shared_kinds = slot_kinds(group.train, run_length(group.train) + 1);
  roc::FrameAligner shared(kMatrix, group.train.frames(), 0);

  // The slot before a dropout already sees it as the next slot
  run_slots(shared, shared_kinds, 0, earliest - 2);

  for (const Dropout& variant : group.variants) {
    Train train = group.train;
    train.dropouts.push_back(variant);
    const long slots = run_length(train);
    const auto kinds = slot_kinds(train, slots + 1);
    roc::FrameAligner aligner = shared;
    run_slots(aligner, kinds, std::max(0L, earliest - 1), slots - 1);
    record(train, judge(train, aligner.records()));
  }
  return tally;
}

std::vector<Tally> run_groups(const std::vector<Group>& groups, int jobs) {
  std::vector<Tally> tallies(groups.size());
  std::atomic<std::size_t> next{0};
  const auto worker = [&]() {
    for (std::size_t index = next++; index < groups.size(); index = next++) tallies[index] = run_group(groups[index]);
  };
  std::vector<std::thread> threads;
  for (int job = 1; job < jobs; ++job) threads.emplace_back(worker);
  worker();
  for (std::thread& thread : threads) thread.join();
  return tallies;
}

bool sweep_family(char family, bool quick, int jobs) {
  const auto groups = family_groups(family, quick);
  const auto tallies = run_groups(groups, jobs);

  // Groups of one gap set come in a row
  Tally total;
  std::vector<std::pair<std::string, Tally>> by_gaps;
  std::vector<const std::string*> examples[3];
  for (std::size_t index = 0; index < tallies.size(); ++index) {
    const Tally& tally = tallies[index];
    const std::string gaps = gaps_text(groups[index].train.gaps);
    if (by_gaps.empty() || by_gaps.back().first != gaps) by_gaps.push_back({gaps, Tally{}});
    for (Tally* sum : {&total, &by_gaps.back().second}) {
      sum->cases += tally.cases;
      for (int check = 0; check < 3; ++check) sum->failed[check] += tally.failed[check];
    }
    for (int check = 0; check < 3; ++check)
      if (tally.failed[check] != 0) examples[check].push_back(&tally.example[check]);
  }

  // Without dropouts the third check is the whole train, so it reports as I4
  const char* names[3] = {"I1", "I2", family == 'F' ? "I4" : "I3"};
  std::printf("family %c: %ld cases, failing I1 %ld, I2 %ld, %s %ld\n", family, total.cases, total.failed[0],
              total.failed[1], names[2], total.failed[2]);
  if (family != 'F' && by_gaps.size() > 1) {
    for (const auto& [gaps, sum] : by_gaps)
      std::printf("  gaps %-14s %8ld cases, I1 %7ld, I2 %7ld, %s %7ld\n", gaps.c_str(), sum.cases, sum.failed[0],
                  sum.failed[1], names[2], sum.failed[2]);
  }
  for (int check = 0; check < 3; ++check) {
    const auto& list = examples[check];
    const std::size_t shown = std::min<std::size_t>(kExamples, list.size());
    for (std::size_t index = 0; index < shown; ++index)
      std::printf("  %s %s\n", names[check], list[index * list.size() / shown]->c_str());
  }
  return total.failed[0] + total.failed[1] + total.failed[2] == 0;
}

// SELF CHECK
// The invariants must flag records that are wrong on purpose, taken from a clean train.
bool expect(const char* what, const std::string& fault, bool flagged) {
  const bool good = fault.empty() != flagged;
  std::printf("self-check %s: %s (%s)\n", good ? "ok" : "FAILED", what, fault.empty() ? "holds" : fault.c_str());
  return good;
}

bool self_check() {
  Train train = train_with(constant_gaps(11));
  const auto clean = run(train);
  bool good = expect("clean train, I1", check_words(train, clean), false);
  good &= expect("clean train, I2", check_sent(train, clean), false);
  good &= expect("clean train, I4", check_settled(train, clean), false);
  if (clean.size() != static_cast<std::size_t>(kFrames)) {
    std::printf("self-check FAILED: clean train closed %zu frames\n", clean.size());
    return false;
  }

  // The sweep steps an aligner up to two slots before a dropout and copies it for each case
  Train cut = train;
  cut.dropouts.push_back({796, 829});
  const long slots = run_length(cut);
  roc::FrameAligner shared(kMatrix, cut.frames(), 0);
  run_slots(shared, slot_kinds(train, slots + 1), 0, 794);
  roc::FrameAligner copied = shared;
  run_slots(copied, slot_kinds(cut, slots + 1), 795, slots - 1);
  const auto whole = run(cut);
  const auto same = [](const roc::FrameRecord& left, const roc::FrameRecord& right) {
    return left.number == right.number && left.start == right.start && left.present == right.present &&
           left.unconfirmed == right.unconfirmed && left.select == right.select;
  };
  const bool copies = std::equal(whole.begin(), whole.end(), copied.records().begin(), copied.records().end(), same);
  std::printf("self-check %s: copied aligner gives the records of a whole run\n", copies ? "ok" : "FAILED");
  good &= copies;

  auto late = clean;
  late[5].start += 1;
  good &= expect("image 5 one slot late, I1", check_words(train, late), true);
  good &= expect("image 5 one slot late, I4", check_settled(train, late), true);

  auto selected = clean;
  selected[7].select[9] = -1;
  good &= expect("link 9 of image 7 read a slot early, I1", check_words(train, selected), true);

  auto dropped = clean;
  dropped.erase(dropped.begin() + 6);
  good &= expect("image 6 missing, I2", check_sent(train, dropped), true);

  auto swapped = clean;
  std::swap(swapped[3].number, swapped[4].number);
  good &= expect("images 3 and 4 swapped, I2", check_sent(train, swapped), true);

  // A dropout inside a gap changes no slot, so the clean records still hold for it
  Train in_gap = train;
  in_gap.dropouts.push_back({train.start(2) - 9, train.start(2) - 3});
  good &= expect("dropout in a gap, I1", check_words(in_gap, clean), false);
  good &= expect("dropout in a gap, I3", check_settled(in_gap, clean), false);
  auto unconfirmed = clean;
  unconfirmed[9].unconfirmed = 0x0004;
  good &= expect("image 9 unconfirmed after a gap, I3", check_settled(in_gap, unconfirmed), true);
  auto absent = clean;
  absent[9].present = 0xfffe;
  good &= expect("link 0 absent from image 9, I3", check_settled(in_gap, absent), true);

  // Frame 7 may go unsent exactly when the dropout covers its first half period
  const long half = (train.period() + 1) / 2;
  auto without_seven = clean;
  without_seven.erase(without_seven.begin() + 7);
  Train covered = train;
  covered.dropouts.push_back({train.start(7) - 2, train.start(7) + half - 1});
  good &= expect("frame 7 unsent, first half covered, I2", check_sent(covered, without_seven), false);
  covered.dropouts.back().last -= 1;
  good &= expect("frame 7 unsent, one slot short of half, I2", check_sent(covered, without_seven), true);
  covered.dropouts.back().last += 1;
  good &= expect("dropout in the gap before frame 7, I1", check_words(covered, without_seven), false);
  covered.dropouts.back().first = train.start(6) + kWords - 1;
  good &= expect("image 6 confirmed with its last slot dropped, I1", check_words(covered, without_seven), true);
  return good;
}

// Case 1 of the field report: gaps of 16 without one after frame 3, 7 frames, a lead of 2, and
// every link idle from slot 796 to 829
bool report_case() {
  Train train;
  train.lead = 2;
  train.gaps = constant_gaps(16, 7);
  train.gaps[3] = 0;
  train.dropouts.push_back({796, 829});
  std::printf("%s\n", train_text(train).c_str());
  for (int frame = 0; frame < train.frames(); ++frame) std::printf("  ASIC frame %d at %ld\n", frame, train.start(frame));
  const auto records = run(train);
  for (const roc::FrameRecord& record : records) {
    std::printf("  image %d start %ld present %s unconfirmed %s select %d abandoned %ld\n", record.number,
                record.start, mask_text(record.present).c_str(), mask_text(record.unconfirmed).c_str(),
                record.select[0], record.abandoned);
  }
  const Verdict verdict = judge(train, records);
  std::printf("  I1 %s\n  I2 %s\n  I3 %s\n", verdict.words.empty() ? "holds" : verdict.words.c_str(),
              verdict.sent.empty() ? "holds" : verdict.sent.c_str(),
              verdict.settled.empty() ? "holds" : verdict.settled.c_str());
  return verdict.words.empty() && verdict.sent.empty() && verdict.settled.empty();
}

int usage() {
  std::fprintf(stderr,
               "usage: sweep_alignment [--quick] [--family ABCDEF] [--jobs N] [--self-check] [--report-case]\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  bool quick = false;
  bool only_self_check = false;
  bool only_report_case = false;
  std::string families = "ABCDEF";
  int jobs = 1;
  for (int index = 1; index < argc; ++index) {
    const std::string option = argv[index];
    if (option == "--quick") {
      quick = true;
    } else if (option == "--self-check") {
      only_self_check = true;
    } else if (option == "--report-case") {
      only_report_case = true;
    } else if (option == "--family" && index + 1 < argc) {
      families = argv[++index];
    } else if (option == "--jobs" && index + 1 < argc) {
      jobs = std::atoi(argv[++index]);
    } else {
      return usage();
    }
  }
  if (jobs < 1 || jobs > 6) return usage();
  for (char family : families)
    if (family < 'A' || family > 'F') return usage();

  if (only_report_case) return report_case() ? 0 : 1;
  bool good = self_check();
  if (only_self_check) return good ? 0 : 1;
  for (char family : families) {
    good &= sweep_family(family, quick, jobs);
    std::fflush(stdout);
  }
  return good ? 0 : 1;
}
