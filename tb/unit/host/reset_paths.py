#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="yosys JSON after proc and flatten")
parser.add_argument("--top", required=True)
parser.add_argument("--own", action="append", default=[], metavar="CLOCK=RESET,RESET",
                    help="the resets of one clock domain")
parser.add_argument("--judge", action="append", default=[], metavar="CLOCK",
                    help="clock whose registers are judged, every clock when not given")
args = parser.parse_args()

if not Path(args.netlist).is_file():
    sys.exit(f"reset_paths: {args.netlist} is missing")
modules = json.loads(Path(args.netlist).read_text())["modules"]
if args.top not in modules:
    sys.exit(f"reset_paths: {args.top} is not in {args.netlist}")
top = modules[args.top]

own = {}
for item in args.own:
    clock, _, resets = item.partition("=")
    own[clock] = set(resets.split(","))
resets_all = set().union(*own.values()) if own else set()
if not own:
    sys.exit("reset_paths: no clock domains given")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
if any(cell["type"] in {"$dffsr", "$dffsre", "$dlatch", "$adlatch"} for cell in top["cells"].values()):
    sys.exit("reset_paths: set-reset registers and latches are not handled")

# NETS
port_of_bit = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            port_of_bit[bit] = name

driver = {}
for name, cell in top["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)

net_name = {}
for name, net in top["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and (bit not in net_name or name.count(".") < net_name[bit].count(".")):
            net_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"


def clock_of(cell):
    bits = cell["connections"].get("CLK", [])
    return port_of_bit.get(bits[0], "?") if bits else None


# RESETS BEHIND A BIT
# A bit depends on a reset input through logic, or through the asynchronous control of the
# register that drives it.
memo = {}


def resets_of(bit, path=frozenset()):
    if not isinstance(bit, int):
        return frozenset()
    if bit in memo:
        return memo[bit]
    if bit in path:
        return frozenset()
    path = path | {bit}
    found = set()
    if bit in port_of_bit:
        if port_of_bit[bit] in resets_all:
            found.add(port_of_bit[bit])
    elif bit in driver:
        name, _ = driver[bit]
        cell = top["cells"][name]
        if cell["type"] in FLOPS:
            control = ASYNC.get(cell["type"])
            if control:
                for source in cell["connections"][control]:
                    found |= resets_of(source, path)
        elif not cell["type"].startswith("$mem"):
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for source in bits:
                        found |= resets_of(source, path)
    memo[bit] = frozenset(found)
    return memo[bit]


def far_resets(cell):
    control = ASYNC.get(cell["type"])
    if not control:
        return frozenset()
    found = set()
    for bit in cell["connections"][control]:
        found |= resets_of(bit)
    return frozenset(found - own.get(clock_of(cell), set()))


# REGISTERS REACHED THROUGH LOGIC
# From each register input, walk back through logic to the registers that feed it. A register
# cleared by another domain's reset may feed a register of its own clock only directly, or one
# that the same resets clear, or a data register without any reset. A data register holds
# whatever it loaded at the edge of a reset, and is read only behind a flag that is judged here.
def cone(bits):
    sources = {}
    stack = [(bit, True) for bit in bits if isinstance(bit, int)]
    seen = set()
    while stack:
        bit, direct = stack.pop()
        if (bit, direct) in seen:
            continue
        seen.add((bit, direct))
        if port_of_bit.get(bit) in resets_all:
            sources["reset input"] = False
        if bit not in driver:
            continue
        name, _ = driver[bit]
        cell = top["cells"][name]
        if cell["type"] in FLOPS:
            sources[name] = sources.get(name, True) and direct
            continue
        for port, inputs in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and port != "CLK":
                stack.extend((source, False) for source in inputs if isinstance(source, int))
    return sources


cells = top["cells"]
far = {name: far_resets(cell) for name, cell in cells.items() if cell["type"] in FLOPS}
cleared = {name: resets for name, resets in far.items() if resets}
judged = set(args.judge)

faults = defaultdict(set)
data_registers = 0
for name, cell in cells.items():
    if cell["type"] not in FLOPS:
        continue
    clock = clock_of(cell)
    inputs = [bit for port in ("D", "EN", "SRST") for bit in cell["connections"].get(port, [])]
    sources = cone(inputs)
    if cell["type"] not in ASYNC and "reset input" not in sources:
        data_registers += 1
        continue
    for source, direct in sources.items():
        if source not in cleared or direct or clock_of(cells[source]) != clock:
            continue
        if cleared[source] <= far[name]:
            continue
        sink_q = net_name.get(cell["connections"]["Q"][0], name)
        source_q = net_name.get(cells[source]["connections"]["Q"][0], source)
        faults[(clock, ",".join(sorted(cleared[source])))].add((source_q, sink_q))

print(f"reset_paths: {len(cleared)} registers cleared by another domain's reset, "
      f"{data_registers} data registers without a reset not judged")
count = 0
unjudged = 0
for (clock, resets), pairs in sorted(faults.items()):
    if judged and clock not in judged:
        print(f"{clock} (not judged): cleared by {resets}, {len(pairs)} paths through logic")
        unjudged += len(pairs)
        continue
    print(f"{clock}: cleared by {resets}, used through logic:")
    for source_q, sink_q in sorted(pairs):
        print(f"  {source_q} -> {sink_q}")
        count += 1
print(f"reset_paths: {count} registers reached through logic from a register that another "
      f"domain's reset clears, {unjudged} more in clocks not judged")
sys.exit(1 if count else 0)
