#!/usr/bin/env python3
"""Check the register table against the documents, the RTL address decoding and roc_host."""
import argparse
import ast
import operator
import pprint
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "doc/registers.toml"
PYTHON_TABLE = ROOT / "host/roc_host/register_table.py"
PACKAGE = ROOT / "rtl/core/roc_pkg.sv"

# Documents with register tables, the base added to their addresses and the domains they list
DOCUMENTS = [
    ("doc/interface.rst", 0x00, {"host", "core", "trace"}),
    ("doc/link.rst", 0x40, {"link"}),
    ("doc/lanes.rst", 0xC0, {"lane"}),
]
ACCESS_WORDS = {"r": "R", "ro": "R", "rw": "RW", "w": "W", "wo": "W", "r/w1c": "W1C", "ro, w1c": "W1C",
                "r, w": "RC"}
ACCESS_CODES = {"R", "RW", "W", "W1C", "RC"}
BOARD_CHECKS = {"value", "write", "status", "action"}
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul}


class TableError(Exception):
    pass


# TABLE
def evaluate(expression, names):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise TableError(f"reset expression {expression!r} is not a sum or product of numbers and names")
    return walk(ast.parse(expression, mode="eval"))


def field_mask(bits):
    high, _, low = bits.partition(":")
    high = int(high)
    low = int(low) if low else high
    if not 0 <= low <= high <= 31:
        raise TableError(f"bad field bits {bits}")
    return ((1 << (high - low + 1)) - 1) << low


def load(path):
    with open(path, "rb") as file:
        table = tomllib.load(file)
    domains = table["domains"]
    parameters = table.get("parameters", {})
    registers = []
    for entry in table["register"]:
        name = entry["name"]
        domain = entry["domain"]
        if domain not in domains:
            raise TableError(f"{name}: unknown domain {domain}")
        if entry["access"] not in ACCESS_CODES:
            raise TableError(f"{name}: unknown access {entry['access']}")
        if entry.get("board") not in BOARD_CHECKS:
            raise TableError(f"{name}: board check must be one of {sorted(BOARD_CHECKS)}")
        count = entry.get("count", 1)
        base = domains[domain]["base"]
        if not base <= entry["address"] < base + 64 or entry["address"] + count > base + 64:
            raise TableError(f"{name}: address {entry['address']:#04x} outside the {domain} space")
        readable = 0
        writable = 0
        for field in entry["fields"]:
            mask = field_mask(field["bits"])
            access = field.get("access", entry["access"])
            if readable & mask or writable & mask:
                raise TableError(f"{name}: field {field['name']} overlaps another")
            if access != "W":
                readable |= mask
            if access in ("RW", "W1C", "W"):
                writable |= mask
        for index in range(count):
            reset = entry.get("reset")
            if isinstance(reset, str):
                known = dict(parameters)
                if "count" in entry:
                    known["l"] = index
                if reset not in parameters:
                    reset = evaluate(reset, known)
            registers.append({
                "name": name if "count" not in entry else f"{name}_{index}",
                "array": name if "count" in entry else None,
                "index": index if "count" in entry else None,
                "domain": domain,
                "address": entry["address"] + index,
                "access": entry["access"],
                "reset": reset,
                "readable": readable,
                "writable": writable,
                "board": entry["board"],
                "rtl_name": entry.get("rtl_name"),
                "doc_reset": entry.get("doc_reset"),
                "fields": [dict(field) for field in entry["fields"]],
            })
    addresses = {}
    for register in registers:
        if register["address"] in addresses:
            raise TableError(f"{register['name']} and {addresses[register['address']]} share "
                             f"address {register['address']:#04x}")
        addresses[register["address"]] = register["name"]
    return table, registers


# DOCUMENTS
def simple_tables(text):
    lines = text.splitlines()
    border = re.compile(r"=+( +=+)+\s*$")
    index = 0
    while index + 2 < len(lines):
        if not (border.match(lines[index]) and border.match(lines[index + 2])):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]

        def cells(line):
            parts = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            return parts

        header = cells(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and not border.match(lines[index]):
            if lines[index].strip():
                row = cells(lines[index])
                if row[0] or not rows:
                    rows.append(row)
                else:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
            index += 1
        index += 1
        yield header, rows


def document_reset(text, parameters):
    text = text.replace("``", "").strip()
    if not text:
        return None
    if text in parameters:
        return text
    try:
        return int(text, 0)
    except ValueError:
        return text


def check_documents(table, registers, errors):
    parameters = table.get("parameters", {})
    by_address = {register["address"]: register for register in registers}
    rows_checked = 0
    for path, base, domains in DOCUMENTS:
        text = (ROOT / path).read_text()
        seen = set()
        ranges = []
        for header, rows in simple_tables(text):
            if header[0] == "Host addresses":
                for row in rows:
                    match = re.match(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", row[0])
                    if match:
                        ranges.append((int(match.group(1), 16), int(match.group(2), 16), row[1]))
                continue
            if header[:2] != ["Address", "Name"]:
                continue
            access_column = next((i for i, word in enumerate(header) if word in ("Access", "Type")), None)
            reset_column = header.index("Reset") if "Reset" in header else None
            for row in rows:
                match = re.match(r"(0x[0-9A-Fa-f]+)( \+ ``l``)?$", row[0])
                if not match:
                    errors.append(f"{path}: row {row[0]!r} {row[1]} has no address")
                    continue
                address = base + int(match.group(1), 16)
                array = match.group(2) is not None
                register = by_address.get(address)
                where = f"{path}: {row[1]} at {address:#04x}"
                if register is None:
                    errors.append(f"{where}: not in the table")
                    continue
                table_name = register["array"] if array else register["name"]
                if table_name != row[1]:
                    errors.append(f"{where}: the table has {table_name}")
                    continue
                group = [r for r in registers if r["array"] == table_name] if array else [register]
                if access_column is not None:
                    word = row[access_column].lower()
                    access = ACCESS_WORDS.get(word)
                    # A counter that any write clears may be listed as read only with the clear in
                    # its description.
                    if access == "R" and register["access"] == "RC" and "clear" in " ".join(row).lower():
                        access = "RC"
                    if access != register["access"]:
                        errors.append(f"{where}: access {row[access_column]!r}, the table has {register['access']}")
                if reset_column is not None:
                    value = document_reset(row[reset_column], parameters)
                    # A write-only register has no value to list, and a document may state a
                    # reset value in words, which the table then quotes.
                    if value is None and register["access"] == "W":
                        value = register["reset"]
                    if register["doc_reset"] is not None and row[reset_column] == register["doc_reset"]:
                        value = register["reset"]
                    if value != register["reset"]:
                        errors.append(f"{where}: reset {row[reset_column]!r}, the table has {register['reset']!r}")
                seen.update(r["address"] for r in group)
                rows_checked += 1
        for register in registers:
            if register["domain"] in domains and register["address"] not in seen:
                errors.append(f"{path}: {register['name']} at {register['address']:#04x} is not listed")
        if ranges:
            remote = [r for r in registers if r["domain"] in ("link", "core", "trace", "lane")]
            for register in remote:
                if not any(low <= register["address"] <= high for low, high, _ in ranges):
                    errors.append(f"{path}: {register['name']} at {register['address']:#04x} lies in no "
                                  f"row of the host address ranges")
            for low, high, domain in ranges:
                for address in (low, high):
                    if address not in by_address:
                        errors.append(f"{path}: host address range {low:#04x} to {high:#04x} of the {domain} "
                                      f"domain ends at {address:#04x}, which the table does not list")
    return rows_checked


# RTL
def package_constants():
    text = PACKAGE.read_text()
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)", text)}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def rtl_addresses(domain, settings, errors):
    """Offsets that the domain's register port decodes, with the constant name where it has one."""
    sizes = package_constants()
    decoded = {}
    for path in settings["rtl"]:
        file = ROOT / path
        if not file.exists():
            errors.append(f"{path}: missing, the {domain} decoding cannot be checked")
            continue
        text = strip_comments(file.read_text())
        constants = {name: int(value, 16) for name, value in
                     re.findall(r"localparam\s+logic\s*\[5:0\]\s*(\w+)\s*=\s*6'h([0-9A-Fa-f]+)", text)}
        prefix = settings.get("constant_prefix")
        for name, value in constants.items():
            if prefix and name.startswith(prefix):
                decoded[value] = settings.get("name_prefix", "") + name[len(prefix):]
        address_variable = r"\b\w*(?:reg_addr|access_addr|request_addr)\b"
        # comparisons with a number, a number plus the loop index, or the index alone
        for base, _ in re.findall(address_variable + r"\s*==\s*6'h([0-9A-Fa-f]+)\s*\+\s*6'\((l)\)", text):
            for index in range(sizes["LANES"]):
                decoded.setdefault(int(base, 16) + index, None)
        for value in re.findall(address_variable + r"\s*==\s*6'h([0-9A-Fa-f]+)(?!\s*\+)", text):
            decoded.setdefault(int(value, 16), None)
        if re.search(address_variable + r"\s*==\s*6'\(l\)", text):
            for index in range(sizes["LANES"]):
                decoded.setdefault(index, None)
        # case labels of a case on the address
        for body in re.findall(r"case\s*\(" + address_variable + r"\)(.*?)endcase", text, flags=re.S):
            for label in re.findall(r"^\s*(6'h[0-9A-Fa-f]+|\w+)\s*:", body, flags=re.M):
                if label.startswith("6'h"):
                    decoded.setdefault(int(label[3:], 16), None)
                elif label in constants:
                    decoded.setdefault(constants[label], None)
                elif label != "default":
                    errors.append(f"{path}: case label {label} is not an address constant")
    return decoded


def check_rtl(table, registers, errors):
    checked = 0
    for domain, settings in table["domains"].items():
        decoded = rtl_addresses(domain, settings, errors)
        listed = {r["address"] - settings["base"]: r for r in registers if r["domain"] == domain}
        if not decoded:
            errors.append(f"{domain}: no decoded address found in {', '.join(settings['rtl'])}")
            continue
        for offset, name in sorted(decoded.items()):
            address = settings["base"] + offset
            register = listed.get(offset)
            if register is None:
                errors.append(f"{domain}: the RTL decodes {address:#04x}"
                              f"{' (' + name + ')' if name else ''}, which the table does not list")
                continue
            expected = register["rtl_name"] or register["array"] or register["name"]
            if name is not None and name != expected:
                errors.append(f"{domain}: the RTL names {address:#04x} {name}, the table {expected}")
            checked += 1
        for offset, register in sorted(listed.items()):
            if offset not in decoded:
                errors.append(f"{domain}: {register['name']} at {register['address']:#04x} is not decoded by "
                              f"{', '.join(settings['rtl'])}")
    return checked


# HOST PACKAGE
def python_table(table, registers):
    rows = [{key: register[key] for key in ("name", "array", "index", "domain", "address", "access",
                                            "reset", "readable", "writable", "board", "fields")}
            for register in registers]
    return ("# Generated from doc/registers.toml by scripts/registers.py --write-python. Do not edit.\n\n"
            f"PARAMETERS = {pprint.pformat(table.get('parameters', {}), width=100)}\n\n"
            f"REGISTERS = {pprint.pformat(rows, width=100, sort_dicts=False)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--write-python", action="store_true",
                        help="write the host package's copy of the table instead of checking it")
    arguments = parser.parse_args()

    errors = []
    try:
        table, registers = load(arguments.table)
    except (TableError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"registers: {arguments.table}: {error}")
        return 1
    text = python_table(table, registers)
    if arguments.write_python:
        PYTHON_TABLE.write_text(text)
        print(f"registers: wrote {PYTHON_TABLE.relative_to(ROOT)}")
        return 0

    rows = check_documents(table, registers, errors)
    decoded = check_rtl(table, registers, errors)
    if not PYTHON_TABLE.exists() or PYTHON_TABLE.read_text() != text:
        errors.append(f"{PYTHON_TABLE.relative_to(ROOT)} differs from the table, run scripts/registers.py --write-python")
    for error in errors:
        print(f"registers: {error}")
    print(f"registers: {len(registers)} registers, {rows} document rows and {decoded} decoded addresses "
          f"checked, {len(errors)} disagreements")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
