#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.csv"
FIELDS = ["id", "seed", "file", "line", "operator", "original", "mutated", "check", "status", "note"]

# OPERATORS
# Each operator maps one source line to a faulty line, or None where it does not apply.


def _once(pattern, replacement):
    def apply(line):
        new, count = re.subn(pattern, replacement, line, count=1)
        return new if count else None
    return apply


def _invert_if(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(line)):
        if line[position] == "(":
            depth += 1
        elif line[position] == ")":
            depth -= 1
            if depth == 0:
                inner = line[match.end():position]
                return line[:match.end()] + "!(" + inner + ")" + line[position:]
    return None


def _off_by_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match:
        return None
    value = int(match.group(1))
    return line[:match.start(1)] + str(value + 1) + line[match.end(1):]


def _move_pin(line):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(")', line)
    if not match:
        return None
    number = int(match.group(3))
    return line[:match.start(3)] + str(number + 1) + line[match.end(3):]


RTL_OPERATORS = {
    "invert-condition": _invert_if,
    "and-to-or": _once(r"&&", "||"),
    "or-to-and": _once(r"\|\|", "&&"),
    "equal-to-unequal": _once(r"(?<![=!<>])==(?!=)", "!="),
    "unequal-to-equal": _once(r"!=(?!=)", "=="),
    "plus-to-minus": _once(r"(?<=\w|\))\s*\+\s*(?=[\w(])", " - "),
    "bit-flip": _once(r"1'b([01])", lambda m: "1'b" + ("0" if m.group(1) == "1" else "1")),
    "off-by-one": _off_by_one,
}

CONSTRAINT_OPERATORS = {
    "move-pin": _move_pin,
    "lvds-to-lvds25": _once(r"IO_TYPE\s*=\s*LVDS\b", "IO_TYPE=LVDS25"),
    "lvcmos33-to-lvcmos25": _once(r"IO_TYPE\s*=\s*LVCMOS33\b", "IO_TYPE=LVCMOS25"),
}

FLOW_OPERATORS = {
    "allow-fail": _once(r"--placer\s+static", "--placer static --timing-allow-fail"),
    "drop-lpf": _once(r"--lpf\s+\S+", ""),
    "speed-grade": _once(r"--speed\s+8", "--speed 6"),
    "package": _once(r"--package\s+CABGA554", "--package CABGA381"),
}

# NAMED FAULTS
# Faults that a release asks for by name rather than by draw. Each names its file and the line it
# changes, found by content, so the row records the line number of the day it is planted.
NAMED = {
    "late-switch": ("rtl/core/lanes/roc_lane_map.sv", "if (!framer_busy[l]) begin",
                    "if (!framer_busy[l] && symbol[l] == IDLE) begin", "tb",
                    "a logical lane takes its target only on the second of two idles, "
                    "so a switch under backlog comes one lane frame late"),
}

KINDS = {
    "rtl": (["rtl/**/*.sv"], RTL_OPERATORS, "tb"),
    "constraints": (["constr/*.lpf"], CONSTRAINT_OPERATORS, "constraints"),
    "flow": (["flow/*.sh"], FLOW_OPERATORS, "flow"),
}


def _eligible(line):
    text = line.strip()
    return text and not text.startswith("//") and not text.startswith("#")


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    patterns, operators, check = KINDS[args.kind]
    files = sorted({p for pattern in patterns for p in ROOT.glob(pattern)})
    candidates = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            if _eligible(line):
                candidates.append((path, number, line))
    if not candidates:
        sys.exit(f"faults: no {args.kind} lines to draw from")

    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    names = sorted(operators)
    added = 0
    while added < args.count:
        path, number, line = generator.choice(candidates)
        relative = str(path.relative_to(ROOT))
        if (relative, str(number)) in taken:
            continue
        order = names[:]
        generator.shuffle(order)
        for name in order:
            mutated = operators[name](line)
            if mutated is not None and mutated != line:
                break
        else:
            continue
        rows.append({
            "id": str(len(rows) + 1), "seed": str(args.seed), "file": relative, "line": str(number),
            "operator": name, "original": line, "mutated": mutated, "check": check,
            "status": "planted", "note": "",
        })
        taken.add((relative, str(number)))
        added += 1
    write_table(rows)
    for row in rows[-added:]:
        print(f"{row['id']}: {row['file']}:{row['line']} {row['operator']}")


def plant(args):
    relative, pattern, replacement, check, note = NAMED[args.name]
    lines = (ROOT / relative).read_text().splitlines()
    found = [number for number, line in enumerate(lines, start=1) if pattern in line]
    if len(found) != 1:
        sys.exit(f"faults: {args.name}: {len(found)} lines of {relative} hold the pattern, need 1")
    number = found[0]
    rows = read_table()
    if any(row["operator"] == args.name for row in rows):
        sys.exit(f"faults: {args.name} is in the table already")
    original = lines[number - 1]
    rows.append({
        "id": str(len(rows) + 1), "seed": "", "file": relative, "line": str(number),
        "operator": args.name, "original": original, "mutated": original.replace(pattern, replacement),
        "check": check, "status": "planted", "note": note,
    })
    write_table(rows)
    print(f"{rows[-1]['id']}: {relative}:{number} {args.name}")


def apply(args):
    rows = {row["id"]: row for row in read_table()}
    row = rows.get(args.id)
    if row is None:
        sys.exit(f"faults: no row {args.id}")
    destination = Path(args.destination)
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.split()
    for name in listed:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    target = destination / row["file"]
    if not target.exists():
        sys.exit(f"faults: row {row['id']}: file {row['file']} is gone")
    lines = target.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].rstrip("\n") != row["original"]:
        sys.exit(f"faults: row {row['id']}: line {row['line']} of {row['file']} no longer matches")
    lines[index] = row["mutated"] + "\n"
    target.write_text("".join(lines))
    print(f"faults: row {row['id']} applied in {destination}")


def show(_args):
    for row in read_table():
        print(f"{row['id']:>3} {row['check']:<12} {row['status']:<10} {row['file']}:{row['line']} "
              f"{row['operator']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--kind", choices=sorted(KINDS), required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.set_defaults(run=draw)
    planting = commands.add_parser("plant")
    planting.add_argument("name", choices=sorted(NAMED))
    planting.set_defaults(run=plant)
    applying = commands.add_parser("apply")
    applying.add_argument("id")
    applying.add_argument("destination")
    applying.set_defaults(run=apply)
    listing = commands.add_parser("list")
    listing.set_defaults(run=show)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
