#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
args = parser.parse_args()

if not Path(args.report).is_file():
    sys.exit(f"crossings: {args.report} is missing")
report = json.loads(Path(args.report).read_text())
nets = report.get("detailed_net_timings")
if not nets:
    sys.exit("crossings: no detailed net timings in the report")


def clock(event):
    return re.sub(r"\$TRELLIS_IO_IN$", "", event.replace("posedge ", "").replace("$glbnet$", ""))


def crossing(cell):
    # the crossing is named by the instance that holds its receiving register
    parts = re.sub(r"_TRELLIS_FF.*|\$.*", "", cell).split(".")
    if len(parts) == 1:
        return "registers named after merged nets"
    return ".".join(parts[:-1])


# CROSSING NETS
# A net crosses when its sink register is clocked by another clock than the one that launches it.
# A register that yosys named after a merged net is named by the instance of its driver instead.
groups = defaultdict(lambda: [0, 0.0])
through_logic = []
for net in nets:
    source = net.get("event", "")
    if not source.startswith("posedge"):
        continue
    for endpoint in net.get("endpoints", []):
        sink = endpoint.get("event", "")
        if not sink.startswith("posedge") or sink == source or endpoint["port"] == "LSR" \
                and net.get("port") != "Q":
            continue
        if net.get("port") != "Q":
            # nextpnr tags a LUT output with one of the clocks of its inputs, so such a sink is
            # listed by name and fails the check
            through_logic.append((clock(source), clock(sink), net["driver"], endpoint["cell"],
                                  endpoint["port"], max(endpoint["delay"])))
            continue
        instance = crossing(endpoint["cell"])
        if "." not in instance:
            instance = crossing(net["driver"]) + " (driver)"
        key = (clock(source), clock(sink), re.sub(r"\[\d+\]", "[*]", instance),
               endpoint["port"] == "LSR")
        groups[key][0] += 1
        groups[key][1] = max(groups[key][1], max(endpoint["delay"]))

if not groups:
    sys.exit("crossings: no crossing nets found")
print("| From | To | Receiving instance | Kind | Nets | Worst net delay (ns) |")
print("|---|---|---|---|---|---|")
for (source, sink, instance, is_reset), (count, delay) in sorted(groups.items()):
    kind = "reset" if is_reset else "data"
    print(f"| {source} | {sink} | `{instance}` | {kind} | {count} | {delay:.2f} |")
worst = max(delay for _, delay in groups.values())
print()
print(f"Sinks in another clock reached through LUT logic: {len(through_logic)}.")
if through_logic:
    print()
    print("| From | To | LUT | Sink | Port | Net delay (ns) |")
    print("|---|---|---|---|---|---|")
    for source, sink, lut, cell, port, delay in sorted(through_logic):
        print(f"| {source} | {sink} | `{lut}` | `{cell}` | {port} | {delay:.2f} |")
print()
print(f"Worst crossing net: {worst:.2f} ns, against a bound of 3.33 ns, the period of eclk_lane.")
sys.exit(0 if worst < 3.33 and not through_logic else 1)
