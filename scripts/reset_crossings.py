#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="yosys JSON after proc and flatten")
parser.add_argument("--top", default="roc_top")
parser.add_argument("--paths", type=int, default=20, help="reading registers listed for each violation")
args = parser.parse_args()

if not Path(args.netlist).is_file():
    sys.exit(f"reset_crossings: {args.netlist} is missing")
modules = json.loads(Path(args.netlist).read_text()).get("modules", {})
if args.top not in modules:
    sys.exit(f"reset_crossings: no module {args.top} in {args.netlist}")
top = modules[args.top]

# NET NAMES
# Every bit gets the shortest public name that holds it, which names flip-flops and paths.
names = {}
for name, net in top["netnames"].items():
    if net.get("hide_name") or "$" in name:
        continue
    width = len(net["bits"])
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, str):
            continue
        label = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
        if bit not in names or (label.count("."), len(label)) < (names[bit].count("."), len(names[bit])):
            names[bit] = label


def bit_name(bit):
    return names.get(bit, f"net {bit}")


# CELL MODEL
# A cell is sequential (its inputs are sampled by a clock, its outputs change on that clock or
# through an asynchronous control), combinational (each output bit with the inputs it depends
# on) or a source of clocks and asynchronous status.
REGISTERS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
CARRY = {"$add", "$sub", "$neg"}
PASS = {"DELAYG": {"Z": ["A"]}, "DELAYF": {"Z": ["A"], "CFLAG": ["LOADN", "MOVE", "DIRECTION"]},
        "TRELLIS_IO": {"O": ["B"], "B": ["I", "T"]}}
CLOCK_SOURCES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
ASYNC_OUTPUTS = {("EHXPLLL", "LOCK")}
GEARING = {"IDDRX2F": "SCLK", "ODDRX2F": "SCLK"}

cells = top["cells"]
driver = {}            # bit -> (cell, port)
loads = defaultdict(list)  # bit -> [(cell, port, index)]
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if directions.get(port) in ("output", "inout"):
                driver.setdefault(bit, (name, port))
            if directions.get(port) in ("input", "inout"):
                loads[bit].append((name, port, index))
for port, info in top["ports"].items():
    for bit in info["bits"]:
        if not isinstance(bit, str) and info["direction"] in ("input", "inout"):
            driver.setdefault(bit, ("<port>", port))


def parameter(cell, key, default=0):
    value = cell.get("parameters", {}).get(key, default)
    return int(value, 2) if isinstance(value, str) and re.fullmatch(r"[01]+", value) else value


def bits_of(cell, port):
    return cell["connections"].get(port, [])


def combinational_inputs(name, port, index):
    """Input bits that output bit index of port of a combinational cell depends on."""
    cell = cells[name]
    kind = cell["type"]
    if kind in PASS:
        return [bit for source in PASS[kind].get(port, []) for bit in bits_of(cell, source)]
    a, b = bits_of(cell, "A"), bits_of(cell, "B")
    if kind in BITWISE:
        picked = [operand[min(index, len(operand) - 1)] for operand in (a, b)
                  if operand and (index < len(operand) or kind == "$bwmux")]
        return picked + ([bits_of(cell, "S")[index]] if kind == "$bwmux" else [])
    if kind == "$mux":
        return [a[index], b[index]] + bits_of(cell, "S")
    if kind == "$pmux":
        width = len(a)
        return [a[index]] + b[index::width] + bits_of(cell, "S")
    if kind in CARRY:
        return a[:index + 1] + b[:index + 1] + ([a[-1]] if a and parameter(cell, "A_SIGNED") else []) \
            + ([b[-1]] if b and parameter(cell, "B_SIGNED") else [])
    if kind == "$memrd_v2":
        return bits_of(cell, "ADDR") + bits_of(cell, "EN")
    directions = cell.get("port_directions", {})
    return [bit for source, bits in cell["connections"].items() if directions.get(source) == "input"
            for bit in bits]


# SEQUENTIAL CELLS
# For each: its clock bit by input port, and the asynchronous controls of its outputs.
sampled_by = {}        # (cell, port) -> clock bit
async_controls = {}    # cell -> [bits]
sync_resets = {}       # cell -> [bits] of its synchronous reset
output_clock = {}      # cell -> clock bit of its outputs, None for asynchronous sources
unsupported = set()

for name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    if kind in REGISTERS:
        clock = bits_of(cell, "CLK")[0]
        for port in cell["connections"]:
            if directions.get(port) == "input" and port not in ("CLK",) + REGISTERS[kind]:
                sampled_by[(name, port)] = clock
        async_controls[name] = [bit for port in REGISTERS[kind] for bit in bits_of(cell, port)]
        sync_resets[name] = bits_of(cell, "SRST")
        output_clock[name] = clock
    elif kind == "$memwr_v2":
        clock = bits_of(cell, "CLK")[0]
        for port in ("ADDR", "DATA", "EN"):
            sampled_by[(name, port)] = clock
    elif kind == "$memrd_v2" and parameter(cell, "CLK_ENABLE"):
        clock = bits_of(cell, "CLK")[0]
        for port in ("ADDR", "EN", "SRST"):
            sampled_by[(name, port)] = clock
        async_controls[name] = bits_of(cell, "ARST")
        output_clock[name] = clock
    elif kind == "DP16KD":
        for port in cell["connections"]:
            side = re.fullmatch(r"(?:DI|AD|CS|CE|OCE|WE|RST)([AB])\d*", port)
            if side:
                sampled_by[(name, port)] = bits_of(cell, "CLK" + side.group(1))[0]
        # read data leaves on port B
        async_controls[name] = []
        output_clock[name] = bits_of(cell, "CLKB")[0]
    elif kind in GEARING:
        clock = bits_of(cell, GEARING[kind])[0]
        for port in cell["connections"]:
            if directions.get(port) == "input" and port not in (GEARING[kind], "ECLK", "RST"):
                sampled_by[(name, port)] = clock
        async_controls[name] = bits_of(cell, "RST")
        output_clock[name] = clock
    elif kind in CLOCK_SOURCES:
        async_controls[name] = []
        output_clock[name] = None
    elif kind.startswith("$") or kind in PASS:
        if kind.startswith("$") and kind[1:] in ("dlatch", "adlatch", "dlatchsr", "sr", "mem_v2"):
            unsupported.add(kind)
    else:
        unsupported.add(kind)
if unsupported:
    sys.exit(f"reset_crossings: unsupported cell types {', '.join(sorted(unsupported))}")

def is_sequential(name):
    return name in output_clock


def clock_name(bit):
    if bit is None:
        return "none"
    if isinstance(bit, str):
        return f"constant {bit}"
    return bit_name(bit)


# ASYNCHRONOUS EVENTS
# An event is a change that can clear a flip-flop without its clock: a top-level input, an
# asynchronous output such as a PLL lock, or a register that changes on its own clock. A register
# whose asynchronous control comes from another register takes over that register's events too,
# so a chain of reset synchronizers carries the events of its first stage.
source_cache = {}


def sources(bit):
    """Sequential cells, top ports and asynchronous outputs in the combinational cone of bit."""
    if bit in source_cache:
        return source_cache[bit]
    found = set()
    seen = {bit}
    queue = deque([bit])
    while queue:
        current = queue.popleft()
        if isinstance(current, str):
            continue
        if current not in driver:
            continue
        name, port = driver[current]
        if name == "<port>":
            found.add(("port", port, None))
        elif (cells[name]["type"], port) in ASYNC_OUTPUTS:
            found.add(("port", f"{name}.{port}", None))
        elif is_sequential(name):
            found.add(("register", name, output_clock[name]))
        else:
            index = cells[name]["connections"][port].index(current)
            for source in combinational_inputs(name, port, index):
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
    source_cache[bit] = frozenset(found)
    return source_cache[bit]


event_cache = {}


def events(name, active=()):
    """Events that reach the outputs of a sequential cell through its asynchronous controls."""
    if name in event_cache:
        return event_cache[name]
    if name in active:
        return frozenset()
    found = set()
    for bit in async_controls.get(name, []):
        for source in sources(bit):
            found.add(source)
            if source[0] == "register":
                found |= events(source[1], active + (name,))
    event_cache[name] = frozenset(found)
    return event_cache[name]


# A synchronous reset that holds for several cycles clears its register as surely as an
# asynchronous one, so the events behind it count as clearing that register too.
def clears(name):
    found = set(events(name))
    for bit in sync_resets.get(name, []):
        for source in sources(bit):
            found.add(source)
            if source[0] == "register":
                found |= events(source[1])
    return found


def register_name(name):
    cell = cells[name]
    outputs = [bit for port, bits in cell["connections"].items()
               if cell.get("port_directions", {}).get(port) == "output" for bit in bits
               if not isinstance(bit, str)]
    labels = sorted({re.sub(r"\[\d+\]$", "", bit_name(bit)) for bit in outputs if bit in names})
    return labels[0] if labels else name


def event_name(event):
    kind, name, clock = event
    if kind == "port":
        return f"input {name}"
    return f"{register_name(name)} ({clock_name(clock)})"


# READERS
# From every output bit of a register with events, the combinational fanout is walked up to the
# sampling inputs of sequential cells. A reader is exposed to an event that is not on its own
# clock and does not clear the reader as well.
def fanout(name):
    """(reader, port, bit index) -> (path of bits, direct) for each sampling input reached."""
    cell = cells[name]
    start = [bit for port, bits in cell["connections"].items()
             if cell.get("port_directions", {}).get(port) == "output" for bit in bits
             if not isinstance(bit, str)]
    previous = {bit: None for bit in start}
    queue = deque(start)
    reached = {}
    while queue:
        bit = queue.popleft()
        for load, port, index in loads.get(bit, []):
            if (load, port) in sampled_by:
                key = (load, port, index)
                if key not in reached:
                    path = []
                    walk = bit
                    while walk is not None:
                        path.append(walk)
                        walk = previous[walk]
                    direct = previous[bit] is None and port in ("D", "DATA") \
                        and cells[load]["type"] in REGISTERS
                    reached[key] = (list(reversed(path)), direct)
            elif not is_sequential(load):
                directions = cells[load].get("port_directions", {})
                for out_port, bits in cells[load]["connections"].items():
                    if directions.get(out_port) not in ("output", "inout") or out_port == port:
                        continue
                    for out_index, out_bit in enumerate(bits):
                        if isinstance(out_bit, str) or out_bit in previous:
                            continue
                        if bit in combinational_inputs(load, out_port, out_index):
                            previous[out_bit] = bit
                            queue.append(out_bit)
    return reached


def show_path(path, reader, port, index):
    labels = []
    for bit in path:
        label = bit_name(bit)
        if bit in names and (not labels or labels[-1] != label):
            labels.append(label)
    width = len(cells[reader]["connections"][port])
    return " -> ".join(labels + [f"{register_name(reader)}.{port}" + (f"[{index}]" if width > 1 else "")])


# DOMAIN RESETS
# A register whose output clears registers of its own clock is a domain reset. Registers of that
# clock that read it go into reset with the rest of the domain, so those reads are not checked.
def reset_inputs(bit, depth=2):
    found = {bit}
    if depth and bit in driver and driver[bit][0] != "<port>":
        name, port = driver[bit]
        if cells[name]["type"] in ("$not", "$logic_not", "$and", "$logic_and"):
            for source in combinational_inputs(name, port, cells[name]["connections"][port].index(bit)):
                found |= reset_inputs(source, depth - 1)
    return found


domain_reset = defaultdict(set)   # register -> clocks it resets
for name, bits in async_controls.items():
    for bit in bits:
        for source in reset_inputs(bit):
            if source in driver and driver[source][0] in output_clock:
                domain_reset[driver[source][0]].add(output_clock[name])

violations = []
checked = 0
for name in sorted(output_clock):
    own = events(name)
    if not own:
        continue
    checked += 1
    by_event = defaultdict(list)
    for (reader, port, index), (path, direct) in fanout(name).items():
        # memory contents are never cleared, and the pointers that make them visible are
        if cells[reader]["type"] in ("$memwr_v2", "DP16KD"):
            continue
        clock = sampled_by[(reader, port)]
        if clock == output_clock[name] and clock in domain_reset.get(name, ()):
            continue
        cleared = clears(reader)
        for event in own:
            # a change on the flag's own clock is an ordinary crossing, bounded after routing
            if event[0] == "register" and event[2] in (clock, output_clock[name]):
                continue
            if event in cleared:
                continue
            by_event[event].append((reader, port, index, path, direct, clock))
    grouped = defaultdict(list)
    for event, readers in sorted(by_event.items(), key=lambda item: event_name(item[0])):
        # each bit of a register samples on its own, and each source bit is checked on its own
        register_bits = defaultdict(set)
        for reader, port, index, path, direct, clock in readers:
            register_bits[path[0]].add((reader, index))
        through_logic = [entry for entry in readers if not entry[4]]
        if all(len(bits) == 1 for bits in register_bits.values()) and not through_logic:
            continue
        key = tuple(sorted((reader, port, index) for reader, port, index, *_ in readers))
        grouped[key].append(event)
        if len(grouped[key]) == 1:
            violations.append((name, grouped[key], readers))

# REPORT
print(f"Registers with an asynchronous clear from another clock or an input: {checked}.")
print(f"Registers read without a single synchronizing register first: {len(violations)}.")
for name, far_events, readers in violations:
    logic = sum(1 for entry in readers if not entry[4])
    registers = len({entry[0] for entry in readers})
    bits = len({(entry[0], entry[2]) for entry in readers})
    clocks = sorted({clock_name(entry[5]) for entry in readers})
    print()
    print(f"{register_name(name)} ({clock_name(output_clock[name])}) read by {bits} bits of "
          f"{registers} registers on {', '.join(clocks)}, {logic} of them through logic")
    print("  cleared by: " + "; ".join(sorted(event_name(event) for event in far_events)))
    # one path to each reading register, those through logic first
    shown = {}
    for entry in sorted(readers, key=lambda entry: (entry[4], len(entry[3]))):
        shown.setdefault(entry[0], entry)
    for reader, port, index, path, direct, clock in sorted(shown.values(),
                                                           key=lambda entry: register_name(entry[0]))[:args.paths]:
        print(f"  {'register' if direct else 'logic'}: {show_path(path, reader, port, index)}")
    if len(shown) > args.paths:
        print(f"  and {len(shown) - args.paths} more registers")
sys.exit(1 if violations else 0)
