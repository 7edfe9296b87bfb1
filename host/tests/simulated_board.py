import os
import re
import subprocess
import time
from pathlib import Path

from roc_host.board import Board
from roc_host.protocol import Bridge
from roc_host.transport import SimTransport

ROOT = Path(__file__).resolve().parents[2]
SCENARIO = ROOT / "tests/cases/host_board.scn"
# Parameters of the short-frame testbench build that the board runs
PARAMETERS = {"TRAIN_PERIOD": 60000, "FRAMES": 5, "NOMINAL_DELAY": 0}


class BoardMissing(AssertionError):
    pass


class SimulatedBoard:
    """The top-level testbench as a board on 127.0.0.1. Closing the connection ends its run."""

    def __init__(self, name, extra=()):
        binary = os.environ.get("ROC_BOARD_BINARY")
        if not binary or not Path(binary).exists():
            raise BoardMissing(f"ROC_BOARD_BINARY names no testbench binary ({binary!r}), the board tests cannot run")
        output = Path(os.environ.get("ROC_BOARD_OUTPUT", "build/host/board"))
        output.mkdir(parents=True, exist_ok=True)
        self.log_path = output / f"{name}.log"
        self.lane_log_path = output / f"{name}_lanes.txt"
        self.test_log_path = output / f"{name}_lane_test.txt"
        self.lane_log_path.unlink(missing_ok=True)
        self.test_log_path.unlink(missing_ok=True)
        self.log = open(self.log_path, "w")
        self.started = time.monotonic()
        self.closing = None
        self.process = subprocess.Popen(
            [binary, f"+scenario={SCENARIO}", "+board_port=0", f"+board_lane_log={self.lane_log_path}",
             f"+board_test_log={self.test_log_path}", *extra],
            stdout=self.log, stderr=subprocess.STDOUT)
        self.port = self.wait_for_port()
        self.transport = SimTransport(self.port)
        self.board = Board(Bridge(self.transport, timeout_s=60.0), wait_s=900.0)

    def wait_for_port(self):
        deadline = time.monotonic() + 120
        while time.monotonic() < deadline:
            match = re.search(r"board listening on port (\d+)", self.log_path.read_text(errors="replace"))
            if match:
                return int(match.group(1))
            if self.process.poll() is not None:
                raise BoardMissing(f"the board ended before listening, see {self.log_path}")
            time.sleep(0.05)
        raise BoardMissing(f"the board did not listen within 120 s, see {self.log_path}")

    def close(self):
        """Ends the run and returns the bench's own check counts. Later calls return the same."""
        if self.closing is not None:
            return self.closing
        self.transport.close()
        try:
            self.process.wait(timeout=120)
        finally:
            if self.process.poll() is None:
                self.process.kill()
            self.log.close()
        text = self.log_path.read_text(errors="replace")
        match = re.search(r"board: bench checks (\d+) passed, (\d+) failed", text)
        self.closing = {"returncode": self.process.returncode, "passed": int(match.group(1)) if match else None,
                        "failed": int(match.group(2)) if match else None, "wall_s": time.monotonic() - self.started}
        return self.closing

    def lane_frames(self):
        rows = []
        for line in self.lane_log_path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            physical, logical, train, frame, row, number, sop, whole = line.split()
            rows.append({"physical": int(physical), "logical": int(logical), "train": int(train),
                         "frame": int(frame), "row": int(row), "number": int(number), "sop_us": float(sop),
                         "whole": int(whole)})
        return rows

    def lane_tests(self):
        """PRBS-7 figures of the bench's lane receivers, one row per physical lane."""
        rows = []
        for line in self.test_log_path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            values = [int(value) for value in line.split()]
            rows.append(dict(zip(("physical", "starts", "locks", "losses", "errors", "inserted", "leaves", "bits"),
                                 values)))
        return rows


def sequencer(board):
    value = board.read("SEQUENCER")
    return {"state": value & 7, "training": bool(value >> 4 & 1), "readout": bool(value >> 5 & 1),
            "trains": value >> 16}


def wait_out_of_reset(board):
    return board.wait_for("every domain out of reset", lambda: board.read("RESET_STATUS") & 7 == 0, wait_s=60)


def wait_us(board, time_us):
    """Waits for simulated time. TRACE_TIME counts core cycles of 20 ns."""
    start = board.read("TRACE_TIME")
    return board.wait_for(f"{time_us} us", lambda: board.read("TRACE_TIME") - start >= time_us * 50)


def wait_frames(board, frames):
    """Waits until the core has started the given number of frames and the last one has left."""
    board.wait_for(f"{frames} frames", lambda: board.read("FRAMES") >= frames)
    return wait_us(board, 60)


def wait_readout_end(board, trains):
    """Waits until the readout state of train trains - 1 has ended, which is when the next train
    starts its training. The sequencer counts a train when its readout starts."""
    wait_readout(board, trains)
    return board.wait_for(f"end of readout {trains - 1}",
                          lambda: not (state := sequencer(board))["readout"] or state["trains"] > trains)


def wait_readout(board, trains):
    """Waits until the readout of train trains - 1 runs."""
    return board.wait_for(f"readout {trains - 1}",
                          lambda: (state := sequencer(board))["trains"] >= trains and state["readout"]
                          or state["trains"] > trains)
