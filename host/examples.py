"""Runs the example commands of the roc-host guide and the bring-up note on the simulated board and
writes their output into both documents."""
import argparse
import io
import os
import re
import sys
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path

HOST = Path(__file__).resolve().parent
ROOT = HOST.parent
sys.path.insert(0, str(HOST))

from roc_host import cli  # noqa: E402
from tests.simulated_board import (SimulatedBoard, sequencer, wait_out_of_reset,  # noqa: E402
                                   wait_readout, wait_readout_end, wait_us)

DOCUMENTS = [ROOT / "doc/roc-host.rst", ROOT / "doc/bringup.rst"]
PARAMETERS = "--parameter TRAIN_PERIOD=60000 --parameter FRAMES=5"

# Examples in the order they run on one board: name, when, command lines, lines kept at the start
# and at the end of a long output.
EXAMPLES = [
    ("identity", "reset", ["identity"], None),
    ("registers", "reset", [f"check-registers {PARAMETERS}"], (14, 4)),
    ("raw", None, ["write SCRATCH 0x12345678", "read SCRATCH", "burst TRACE_PRE 3"], None),
    ("domain-in-reset", None, ["write SOFT_RESET 2", "read TRAIN", "write SOFT_RESET 0"], None),
    ("status", "after train 1", ["status"], None),
    ("trace-arm", "before train 2", ["trace arm --pre 0 --post 8191"], None),
    ("trace-dump", "after train 2", ["trace stop", "trace dump"], (24, 6)),
    ("failover", "in readout 3", ["lane failover 7", "lane-test start 7", "lane-test error 7", "lane-test stop",
                                  "lane failback 7", "lane swap 3 6"], None),
    ("lane-test", None, ["lane-test start 12", "lane-test error 12", "lane-test start 3,12", "lane-test stop"], None),
    ("scan", "next readout", ["scan 10"], None),
    ("train", None, ["train --restart"], None),
]


def wait(board, when):
    if when == "reset":
        wait_out_of_reset(board)
    elif when == "after train 1":
        # the five frames of a readout leave within 200 us of its start
        wait_readout(board, 2)
        wait_us(board, 200)
    elif when == "before train 2":
        pass
    elif when == "after train 2":
        wait_readout_end(board, 3)
    elif when == "in readout 3":
        wait_readout(board, 4)
    elif when == "next readout":
        wait_readout(board, sequencer(board)["trains"] + 1)


def run(board, lines, keep):
    output = io.StringIO()
    arguments = cli.parser().parse_args(["--transport", "sim", "session"])
    with redirect_stdout(output), redirect_stderr(output):
        cli.session(arguments, board, lines)
    text = output.getvalue().rstrip("\n").splitlines()
    if keep and len(text) > keep[0] + keep[1] + 1:
        text = text[:keep[0]] + ["..."] + text[-keep[1]:]
    return text


def replace(document, outputs):
    lines = document.read_text().splitlines()
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        index += 1
        match = re.match(r"\.\. example: (\S+)$", line)
        if not match or match.group(1) not in outputs:
            continue
        # blank, ::, blank, then the indented block that is replaced
        while index < len(lines) and lines[index].strip() in ("", "::"):
            result.append(lines[index])
            index += 1
        while index < len(lines) and (lines[index].startswith("   ") or lines[index] == ""):
            if lines[index] == "" and (index + 1 >= len(lines) or not lines[index + 1].startswith("   ")):
                break
            index += 1
        result.extend("   " + text if text else "" for text in outputs[match.group(1)])
    document.write_text("\n".join(result) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", default=os.environ.get("ROC_BOARD_BINARY", "build/tb/top_m16_f5/tb_roc_top"))
    arguments = parser.parse_args()
    os.environ["ROC_BOARD_BINARY"] = str(Path(arguments.binary).resolve())
    os.environ.setdefault("ROC_BOARD_OUTPUT", str(ROOT / "build/examples"))
    simulated = SimulatedBoard("examples")
    outputs = {}
    try:
        for name, when, lines, keep in EXAMPLES:
            wait(simulated.board, when)
            outputs[name] = run(simulated.board, lines, keep)
            print(f"examples: {name} done")
    finally:
        print(f"examples: board closed {simulated.close()}")
    for document in DOCUMENTS:
        replace(document, outputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
