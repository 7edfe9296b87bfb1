#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# FAULTS PLANTED IN THE MODEL
# Each entry is a file under model/, the text to replace (found exactly once) and its replacement.
MUTANTS = [
    ("src/crc.cc", "kPolynomial = 0xEDB88320u", "kPolynomial = 0x04C11DB7u"),
    ("src/crc.cc", "return state ^ 0xFFFFFFFFu;", "return state;"),
    ("include/roc/crc.h", "kCrcInitial = 0xFFFFFFFFu", "kCrcInitial = 0u"),
    ("src/encoder.cc", "0b001110, 0b101110", "0b011100, 0b101110"),
    ("src/encoder.cc", "if (!positive) return x == 17 || x == 18 || x == 20;", "if (!positive) return false;"),
    ("src/encoder.cc", "0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111",
     "0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b1010, 0b1001, 0b0111"),
    ("src/encoder.cc", "0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111",
     "0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b1110"),
    ("src/encoder.cc", "(width == 6 && code == 0b111000)", "(width == 6 && code == 0b000111)"),
    ("src/encoder.cc", "0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110",
     "0b1011, 0b1001, 0b0101, 0b1100, 0b1011, 0b1010, 0b0110, 0b1110"),
    ("src/encoder.cc", "0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110",
     "0b0100, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110"),
    ("src/encoder.cc", "table[disparity_positive ? 1 : 0]", "table[0]"),
    ("src/encoder.cc", "symbols.push_back(encoder.encode(kK29_7, true));",
     "symbols.push_back(encoder.encode(kK27_7, true));"),
    ("src/order.cc", "return {matrix + (matrix - 1 - pixel.row),", "return {matrix + pixel.row,"),
    ("src/order.cc", "source = {matrix - 1 - local_row, matrix - 1 - local_column};",
     "source = {matrix - 1 - local_row, local_column};"),
    ("src/order.cc", "return {matrix + (matrix - 1 - pixel.row),", "return {matrix - 1 - pixel.row,"),
    ("src/order.cc", "return {word % matrix, word / matrix};", "return {word / matrix, word % matrix};"),
    ("src/lane.cc", "static_cast<std::uint8_t>(1u << (position % 8))",
     "static_cast<std::uint8_t>(1u << (7 - position % 8))"),
    ("src/lane.cc", "static_cast<std::uint8_t>(header.present),\n      static_cast<std::uint8_t>(header.present >> 8),",
     "static_cast<std::uint8_t>(header.present >> 8),\n      static_cast<std::uint8_t>(header.present),"),
    ("src/lane.cc", "frame.push_back(static_cast<std::uint8_t>(crc >> (8 * byte)));",
     "frame.push_back(static_cast<std::uint8_t>(crc >> (24 - 8 * byte)));"),
    ("src/lane.cc", "% kLanes", "% 13"),
    ("src/lane.cc", "int payload_bytes(int matrix) { return 9 * 8 * matrix / 8; }",
     "int payload_bytes(int matrix) { return 8 * matrix; }"),
    ("include/roc/receiver.h", "kLockErrors = 4;", "kLockErrors = 3;"),
    ("src/receiver.cc", "std::bitset<kLockWindow>(errors_)", "std::bitset<kLockWindow>(errors_ & 0xFF)"),
    ("include/roc/receiver.h", "kRelockStarts = 4;", "kRelockStarts = 3;"),
    ("src/receiver.cc", "starts_ = start ? starts_ + 1 : 0;", "starts_ = start ? starts_ + 1 : (idle ? starts_ : 0);"),
    ("src/receiver.cc", "if (!trained_) {", "if (false) {"),
    ("include/roc/receiver.h", "kLatestBits = 5;", "kLatestBits = 4;"),
    ("src/receiver.cc", "    else\n      ++window_word_;\n", "\n"),
    ("src/receiver.cc", "    --word_;\n    word_back_ = true;", "    --word_;"),
    ("include/roc/receiver.h", "kSurvivorStarts = 8;", "kSurvivorStarts = 7;"),
    ("src/receiver.cc", "if (++unlocked_slots_ == kPredictionSlots) {", "if (++unlocked_slots_ == kPredictionSlots + 1) {"),
    ("src/receiver.cc", "    searched_ = true;\n    starts_ = 0;\n", "    searched_ = true;\n"),
    ("src/receiver.cc", "    } else {\n      entry.kind = SlotKind::lost;\n    }",
     "    } else {\n      entry.kind = SlotKind::idle;\n    }"),
    ("src/receiver.cc", "(static_cast<unsigned>(kind) << 9)", "(static_cast<unsigned>(kind) << 10)"),
    ("src/aligner.cc", "(kinds[link] == SlotKind::pixel && (!at_rise || has(rising, link)))",
     "(kinds[link] == SlotKind::pixel)"),
    ("src/aligner.cc", "(kinds[link] == SlotKind::pixel && (!at_rise || has(rising, link)))",
     "(kinds[link] == SlotKind::pixel && has(rising, link))"),
    ("src/aligner.cc", "++position_ == frame_words_", "++position_ == frame_words_ + 1"),
    ("src/aligner.cc", "  before_.fill(SlotKind::idle);\n  two_before_", "  before_.fill(SlotKind::pixel);\n  two_before_"),
    ("include/roc/aligner.h", "kRisingLinks = 3;", "kRisingLinks = 1;"),
    ("include/roc/aligner.h", "kRisingLinks = 3;", "kRisingLinks = 2;"),
    ("src/aligner.cc", "return idles <= pixels;", "return idles < pixels;"),
    ("src/aligner.cc", "    if (!has(group, link)) continue;\n    risen +=", "    risen +="),
    ("src/aligner.cc", "return raw(link, from_slot - 1, kinds, next) == SlotKind::idle ||", "return true ||"),
    ("src/aligner.cc", " || has(realigned_[from_slot + 1], link);", ";"),
    ("src/aligner.cc", "        if (move == 1 && has(next_realigned, link)) consumed_ = with(consumed_, link);\n", ""),
    ("src/aligner.cc", "  realigned_[0] = realigned;\n", ""),
    ("src/aligner.cc", "alive += (kinds[link] != SlotKind::lost) ? 1 : 0;", "alive += 1;"),
    ("src/aligner.cc", "std::max(1, std::min(kRisingLinks, alive))", "std::min(kRisingLinks, alive)"),
    ("src/aligner.cc", "    if (!starts) {", "    if (false) {"),
    ("src/aligner.cc", "if (kinds[link] != SlotKind::idle) current_.present", "if (false) current_.present"),
    ("src/aligner.cc", "if (current_.number == frames_ - 1) {", "if (false) {"),
    ("src/aligner.cc", "      if (kinds[link] == SlotKind::pixel) eligible_ = with(eligible_, link);",
     "      if (kinds[link] != SlotKind::lost) eligible_ = with(eligible_, link);"),
    ("src/aligner.cc", "    if (eligible_ == 0) eligible_ = kAllLinks;\n", ""),
    ("src/aligner.cc", "int last_whole = -1;", "int last_whole = 0;"),
    ("src/aligner.cc", "    last_whole = frame;\n", ""),
    ("src/model.cc", "(slot < slots || aligner.busy())", "slot < slots"),
    ("src/model.cc", "(slot < slots || aligner.busy())", "(slot < slots || aligner.in_frame())"),
    ("src/model.cc", "if (receivers[link].searched() && scenario_.trained_phase(train, link) < 0 && follows_search(train, link))",
     "if (false)"),
    ("src/model.cc", "change(receiver.slot() - 1, receiver.rise_offset());", "change(receiver.slot() - 1, receiver.offset());"),
    ("src/link.cc", "    added += move.bits;\n", ""),
    ("src/link.cc", "% 1000000 < rate", "% 100000 < rate"),
    ("src/scenario.cc", "move.eighths = eighths(4, \"bits\", kMaxPhaseBits);",
     "move.eighths = eighths(4, \"bits\", kMaxPhaseBits + 1);"),
    ("src/scenario.cc", "expectation.present = state == \"present\";", "expectation.present = true;"),
    ("dpi/roc_model_dpi.cc", "return move == nullptr ? -1 : static_cast<int>(move->slot << 4) | move->bits;",
     "return move == nullptr ? -1 : static_cast<int>(move->slot << 4);"),
    ("src/model.cc", "if ((record->present >> source.asic) & 1u) {", "if (true) {"),
    ("src/model.cc", "header.sequence = sequence_number(scenario_.matrix, frame, row);",
     "header.sequence = sequence_number(scenario_.matrix, frame, 0);"),
    ("src/link.cc", "word &= kValueMask;", "word &= kWordMask;"),
    ("src/link.cc", "slot - skews_[train][link]", "slot + skews_[train][link]"),
    ("src/scenario.cc", "return frame == 0 ? lead : gap;", "return gap;"),
    ("src/scenario.cc", "if (!input || !std::filesystem::is_regular_file(path, error))", "if (false)"),
    ("src/scenario.cc", "    if (!digit) return false;", "    if (!digit) break;"),
    ("src/scenario.cc", "if (train >= scenario_.trains)", "if (train > scenario_.trains)"),
    ("src/scenario.cc", "fault.link = static_cast<int>(number(1, \"link\", 0, last_link));",
     "fault.link = static_cast<int>(number(1, \"link\", 0, last_link + 1));"),
    ("src/pixel.cc", "(std::uint64_t{train & 0xFFFF} << 32)", "(std::uint64_t{train & 0} << 32)"),
    ("src/pixel.cc", "(std::uint64_t{link & 0xF} << 12)", "(std::uint64_t{link & 0xF} << 13)"),
    ("src/pixel.cc", "kStartBit | (0x1FFu - static_cast<unsigned>(position))",
     "kStartBit | (0x200u - static_cast<unsigned>(position))"),
    ("src/main.cc", "train, record.number, record.start, record.present);",
     "train, record.number, record.start + 1, record.present);"),
    ("tests/CMakeLists.txt", "  crc_residue\n", ""),
    ("dpi/roc_model_dpi.cc", "const int flag = overrun != 0 ? 1 : 0;", "const int flag = 0;"),
    ("src/lane.cc", "static_cast<std::uint8_t>(header.unconfirmed),", "static_cast<std::uint8_t>(header.sequence >> 24),"),
    ("src/model.cc", "(record->unconfirmed >> (8 * row_band(scenario_.matrix, row))) & 0xFFu",
     "record->unconfirmed & 0xFFu"),
    ("src/model.cc", "record->start + source.word + record->select[source.asic]", "record->start + source.word"),
    ("src/aligner.cc", "for (int move : {0, -1, 1}) {", "for (int move : {0}) {"),
    ("src/aligner.cc", "      if (!has(unconfirmed_, link)) continue;\n      for (int move", "      for (int move"),
    ("src/aligner.cc", "return confirmed != 0 ? confirmed : eligible_;", "return eligible_;"),
    ("src/aligner.cc", "    current_.unconfirmed = unconfirmed_;\n", ""),
    ("src/lane_map.cc", "    if (before(point, change)) break;\n", ""),
    ("src/lane_map.cc", "if (other == change.logical || route[other] != change.physical) continue;", "continue;"),
    ("src/lane_map.cc", "return sequence > found->second[sequence % kLanes];", "return sequence >= found->second[sequence % kLanes];"),
    ("include/roc/receiver.h", "kRecentreSlots = 560;", "kRecentreSlots = 0;"),
    ("src/model.cc", "moved_to = relock.delay_bits - delay->second;", "moved_to = relock.delay_bits - delay->second + 10;"),
    ("src/scenario.cc", "if ((numerator * kPhaseSteps) % scale != 0)", "if (false)"),
    ("src/receiver.cc", "      locked_ = true;\n      tied_ = false;\n      errors_ = 0;", "      locked_ = true;\n      tied_ = false;"),
    ("src/receiver.cc", "  entry.kind = SlotKind::lost;\n\n  // TIE",
     "  entry.kind = idle ? SlotKind::idle : SlotKind::lost;\n\n  // TIE"),
    ("src/receiver.cc", "  if (down && word_back_) return false;\n  phase_ = phase;\n", "  if (down && word_back_) return false;\n"),
    ("src/receiver.cc", "if (survivors == 1 && !accept(survivor, event))", "if (survivors >= 1 && !accept(survivor, event))"),
    ("src/receiver.cc", "  if (down && word_back_) return false;\n", ""),
    ("src/aligner.cc", "  if (starts_ == 0) return 0;\n", "  if (starts_ == 0) return 1;\n"),
    ("src/aligner.cc", "      if (!has(group, link)) continue;\n      idles +=", "      idles +="),
    ("src/scenario.cc", "microseconds_in_ns(3, \"stop time\", 1, 10000000)", "microseconds_in_ns(3, \"stop time\", 0, 10000000)"),
    ("src/aligner.cc", "  unconfirmed_ = with(unconfirmed_, link);\n  select_[link] = 0;", "  select_[link] = 0;"),
    ("src/aligner.cc", "      if (kinds[link] != SlotKind::pixel) unconfirm(link);", "      if (false) unconfirm(link);"),
    ("src/aligner.cc", "if (!has(unconfirmed_, link) && !has(rising, link)) unconfirm(link);", "if (false) unconfirm(link);"),
    ("src/aligner.cc", "    restarts = on_grid(slot) && starts_on_rise(kinds, rising, eligible_);", "    restarts = false;"),
    ("src/aligner.cc", "starts = after_end ? starts_after_end(kinds, next, group)",
     "starts = after_end ? confirmed_eligible && starts_after_end(kinds, next, group)"),
    ("src/aligner.cc", "  if (period_ == 0) return last_number_ + 1;\n", "  return last_number_ + 1;\n"),
    ("src/aligner.cc", "    last_number_ = number;\n", ""),
    ("src/receiver.cc", "} else if (tied_ || survivors > 1) {", "} else if (false) {"),
    ("src/receiver.cc", "} else if (tied_ || survivors > 1) {", "} else if (survivors > 1) {"),
    ("src/receiver.cc", "      unlocked_slots_ = kRecentreSlots;\n    }", "      unlocked_slots_ = 0;\n    }"),
    ("src/aligner.cc", "const bool at_rise = (starts && !after_end) || restarts;", "const bool at_rise = starts && !after_end;"),
    ("src/receiver.cc", "    if (rising >= 0) return -1;\n", ""),
    ("src/receiver.cc", "  entry.kind = word == 0 ? SlotKind::idle : (word & kStartBit) != 0 ? SlotKind::pixel : SlotKind::lost;",
     "  entry.kind = SlotKind::pixel;"),
    ("src/model.cc", "      best = frame;\n", "      best = frame + 1;\n"),
    ("src/aligner.cc", "ends_readout = number >= frames_;", "ends_readout = number > frames_;"),
    ("src/receiver.cc", "  const bool up = later && !word_back_;\n  const bool down = word_back_ ? !later : earlier;",
     "  const bool up = false;\n  const bool down = false;"),
    ("src/model.cc", "      if (receiver.rose()) change(receiver.slot() - 1, receiver.rise_offset());\n", ""),
    ("src/model.cc", "        entry.event = LinkEvent::lock_lost;\n        state_.begin_scan();", "        state_.begin_scan();"),
    ("src/model.cc", "    state_.end_scan();\n", ""),
    ("src/model.cc", "if (scan.end < 0 || slot_ < scan.end)", "if (slot_ < scan.end)"),
    ("src/model.cc", "if (!receiver.locked() || receiver.planned())", "if (receiver.planned())"),
    ("src/model.cc", "if (after[index].end > after[index + 1].first)", "if (false)"),
    ("src/receiver.cc", "void LockState::begin_scan() {\n  locked_ = false;", "void LockState::begin_scan() {\n  locked_ = true;"),
    ("src/receiver.cc", "void LockState::end_scan() {\n  searching_ = true;", "void LockState::end_scan() {\n  searching_ = false;"),
    ("src/model.cc", "record.asic_frame = asic_frame(train, record.start);", "record.asic_frame = record.number;"),
    ("src/scenario.cc", "command.abort = directive == \"eye_scan_abort\";", "command.abort = false;"),
    ("src/aligner.cc", "    if (starts_ == 2) period_ = slot - first_start_;\n", ""),
    ("src/scenario.cc", "    move.common = all;", "    move.common = false;"),
    ("src/scenario.cc", "    if (words_.size() >= 7) {", "    if (words_.size() == 7) {"),
    ("src/receiver.cc", "      if (now || (noted_ && error)) {", "      if (false) {"),
    ("src/receiver.cc", "      const bool now = rising >= 0 && rising != phase_ &&", "      const bool now = rising >= 0 &&"),
    ("src/receiver.cc", "second || (!after_idle && steady))", "after_idle || steady || second)"),
    ("src/receiver.cc", "      if (now || (noted_ && error)) {", "      if (now) {"),
    ("src/receiver.cc", "  const bool after_idle = last_word_ == 0;", "  const bool after_idle = (word & kWordMask) == 0;"),
    ("src/model.cc", "const bool rises = state.locked() || state.tied();", "const bool rises = state.tied();"),
    ("src/receiver.cc", "  const bool later = phase - phase_ <= -5;", "  const bool later = phase - phase_ < -5;"),
    ("src/receiver.cc", "  word_back_ = down;\n", "  word_back_ = false;\n"),
    ("src/receiver.cc", "  const bool down = word_back_ ? !later : earlier;", "  const bool down = earlier;"),
    ("src/aligner.cc", "    restarts = on_grid(slot) && starts_on_rise(kinds, rising, eligible_);",
     "    restarts = starts_on_rise(kinds, rising, eligible_);"),
    ("src/aligner.cc", "  return std::abs(distance - periods * period_) <= 1;", "  return std::abs(distance - periods * period_) <= 2;"),
    ("src/aligner.cc", "  if (period_ == 0) return true;", "  if (starts_ < 3) return true;"),
    ("src/aligner.cc", "  if (starts && !(after_end && !confirmed_eligible)) grid_start_ = slot;", "  if (starts) grid_start_ = slot;"),
    ("src/model.cc", "at >= slot - 1 && (at == slot ||", "at >= slot - 2 && (at == slot ||"),
    ("src/model.cc", "    while (receiver.slot() <= slot + 1) {", "    while (receiver.slot() <= slot + 2) {"),
    ("src/model.cc", "        state_.force_rise(shift.phase);", "        state_.hold_rise();"),
    ("src/model.cc", "return delay == trained_delays_.end() ? 0 : delay->second % kPhaseCount;", "return 0;"),
]

FAILED_LINE = re.compile(r"^\s*\d+ - (\S+) \((.*)\)\s*$")


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def failed_tests(build):
    result = run(["ctest", "-j3", "--timeout", "120"], cwd=build)
    failed = {match.group(1) for line in result.stdout.splitlines() if (match := FAILED_LINE.match(line))}
    if result.returncode != 0 and not failed:
        failed.add("ctest")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Plant faults in the model and check that tests catch them")
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    source = arguments.work / "model"
    build = arguments.work / "build"
    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    shutil.copytree(arguments.model, source)

    # BASELINE
    run(["cmake", "-S", source, "-B", build, f"-DROC_CASES_DIR={arguments.cases}"], check=True)
    if run(["cmake", "--build", build, "-j3"]).returncode != 0:
        sys.exit("baseline does not build")
    listed = run(["ctest", "-N"], cwd=build).stdout
    tests = sorted(re.findall(r"Test\s+#\d+: (\S+)", listed))
    if failed_tests(build):
        sys.exit("baseline fails its tests")

    # PLANTED FAULTS
    caught_by = {name: [] for name in tests}
    problems = 0
    lines = []
    for number, (path, old, new) in enumerate(MUTANTS, 1):
        pristine = (arguments.model / path).read_text()
        if pristine.count(old) != 1:
            lines.append(f"{number:2d} {path}: text not found once")
            problems += 1
            continue
        target = source / path
        target.write_text(pristine.replace(old, new))
        if run(["cmake", "--build", build, "-j3"]).returncode != 0:
            outcome = "does not build"
            problems += 1
        else:
            failed = failed_tests(build)
            for name in failed:
                caught_by.setdefault(name, []).append(number)
            outcome = " ".join(sorted(failed)) if failed else "NOT CAUGHT"
            problems += 0 if failed else 1
        target.write_text(pristine)
        lines.append(f"{number:2d} {path}: {outcome}")
        print(lines[-1], flush=True)

    run(["cmake", "--build", build, "-j3"])
    never = [name for name in tests if not caught_by.get(name)]
    lines.append("")
    lines.append(f"{len(MUTANTS)} faults, {len(tests)} tests, {problems} faults not caught or not built")
    lines.append("tests that no fault made fail: " + (" ".join(never) if never else "none"))
    report = "\n".join(lines) + "\n"
    (arguments.work / "report.txt").write_text(report)
    print(report)
    sys.exit(1 if problems or never else 0)


if __name__ == "__main__":
    main()
