import io
import json
import unittest
from contextlib import redirect_stderr, redirect_stdout

from roc_host import cli
from roc_host.board import Refused, ScanIncomplete
from roc_host.protocol import BadCommand, DomainInReset, raise_status
from roc_host.registers import BY_NAME, LINKS, SPARE_LANE

from .simulated_board import (PARAMETERS, SCENARIO, SimulatedBoard, sequencer, wait_frames, wait_out_of_reset,
                              wait_readout, wait_readout_end)

DROPOUT_LINK = 5      # train 1 of the scenario
ERROR_LINK = 3        # train 2
FRAMES = 5
SCAN_LINK = 10
BIT_PS = 1e12 / 350e6
TAP_PS = 25


def scenario_jitter():
    for line in SCENARIO.read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["jitter"]:
            return int(words[1])
    return 0


def check_eye(test, eye, stored_tap):
    """An eye of the ASIC model's bit, less its jitter, that holds the tap in use. A run that
    unmeasured taps or an end of the line leave open is only bounded above."""
    jitter = scenario_jitter()
    test.assertEqual(eye["width_ps"], TAP_PS * eye["width_taps"])
    test.assertLessEqual(eye["first_tap"], stored_tap)
    test.assertGreaterEqual(eye["last_tap"], stored_tap)
    test.assertLessEqual(eye["width_ps"], BIT_PS + TAP_PS, eye)
    if eye["closed"]:
        test.assertGreaterEqual(eye["width_ps"], BIT_PS - jitter - 2 * TAP_PS, eye)


def model_eye(tap):
    """Taps between which the ASIC model's eye is open. Training puts the tap in use at the centre
    of the eye, or of the part of it below tap 127 where the line cuts it."""
    half = (BIT_PS - scenario_jitter()) / TAP_PS / 2
    low = tap - half if tap + half <= 127 else 2 * tap - 127
    return low, low + 2 * half


def run_lines(board, lines):
    """Runs roc-host command lines on the open connection and returns the exit code and the JSON results."""
    output = io.StringIO()
    errors = io.StringIO()
    arguments = cli.parser().parse_args(["--transport", "sim", "--json", "session"])
    with redirect_stdout(output), redirect_stderr(errors):
        code = cli.session(arguments, board, lines)
    return code, [json.loads(line) for line in output.getvalue().splitlines() if line.strip()], errors.getvalue()


class BoardCommands(unittest.TestCase):
    """Registers, protocol statuses, resets, training and the lane test on a board just out of reset."""

    @classmethod
    def setUpClass(cls):
        cls.simulated = SimulatedBoard("commands")
        cls.board = cls.simulated.board

    @classmethod
    def tearDownClass(cls):
        cls.closing = cls.simulated.close()
        print(f"\nboard commands: {cls.closing}")

    def test_00_registers_after_reset(self):
        wait_out_of_reset(self.board)
        rows = self.board.check_registers(PARAMETERS)
        failures = [row for row in rows if not row["ok"]]
        for row in failures:
            print(f"register check: {row}")
        self.assertGreater(len(rows), 250)
        self.assertEqual(failures, [])

    def test_01_registers_wrong_table(self):
        """The same check fails on a table entry that disagrees with the design."""
        post = dict(BY_NAME["TRACE_POST"], reset=4094)
        scratch = dict(BY_NAME["SCRATCH"], access="R", board="value")
        self.assertFalse(self.board.check_register(post, PARAMETERS)["ok"])
        self.assertFalse(self.board.check_register(scratch, PARAMETERS)["ok"])
        self.board.write("SCRATCH", 0)

    def test_02_identity_and_raw_access(self):
        code, results, _ = run_lines(self.board, ["identity", "write SCRATCH 0xCAFE0001", "read SCRATCH",
                                                  "burst TRACE_PRE 4", "burst TRACE_PRE 0"])
        self.assertEqual(code, 0)
        self.assertEqual(results[0]["identity"], "0x524f4301")
        self.assertEqual(results[2]["value"], 0xCAFE0001)
        self.assertEqual(results[3]["words"], [4096] * 4)
        self.assertEqual(results[4]["words"], [])
        # Only the unknown byte is consumed, so the next command is served.
        reply = self.board.bridge.raw([0x7E, 0x01, 0x00], 6)
        with self.assertRaises(BadCommand):
            raise_status(reply[0], "raw", 0x7E)
        self.assertEqual(reply[1:], bytes([0, 0x01, 0x43, 0x4F, 0x52]))

    def test_03_status(self):
        code, results, _ = run_lines(self.board, ["status"])
        self.assertEqual(code, 0)
        status = results[0]
        self.assertTrue(status["pll"]["a_locked"] and status["pll"]["b_locked"])
        self.assertEqual(status["in_reset"], {"link": False, "core": False, "lane": False})
        self.assertEqual(len(status["links"]["links"]), LINKS)
        self.assertEqual((status["links"]["unconfirmed_mask"], status["core"]["unconfirmed"]), (0, 0))
        self.assertEqual([row["target"] for row in status["lanes"]["lanes"]], list(range(12)))
        self.assertEqual([row["in_use"] for row in status["lanes"]["lanes"]], list(range(12)))

    def test_04_domain_in_reset_is_an_error(self):
        code, results, errors = run_lines(self.board, ["write SOFT_RESET 2", "read TRAIN", "write SOFT_RESET 0"])
        self.assertEqual(code, DomainInReset.exit_code)
        self.assertEqual(results[1]["error"], "DomainInReset")
        self.assertIn("DomainInReset on READ 0x80", errors)
        wait_out_of_reset(self.board)

    def test_05_soft_resets(self):
        for domain in ("core", "lane", "link"):
            result = self.board.soft_reset(domain)
            self.assertEqual(int(result["released"], 16) & 7, 0, result)
        result = self.board.host_reset()
        self.assertEqual(int(result["reset_status"], 16) >> 11 & 1, 1)
        self.assertEqual(result["soft_reset"], 0)
        self.assertEqual(self.board.read("SCRATCH"), 0)

    def test_06_training(self):
        code, results, _ = run_lines(self.board, ["train --restart"])
        self.assertEqual(code, 0)
        links = results[0]
        self.assertEqual(links["trained_mask"], 0xFFFF)
        self.assertEqual(links["locked_mask"], 0xFFFF)
        for row in links["links"]:
            self.assertTrue(row["training_done"])
            self.assertEqual(row["delay"], 10 * row["word_offset"] + row["bit_offset"])

    def test_07_lane_test(self):
        code, results, _ = run_lines(self.board, [f"lane-test start {SPARE_LANE}", f"lane-test error {SPARE_LANE}",
                                                  "lane-test status"])
        self.assertEqual(code, 0)
        self.assertEqual(results[0]["in_test"], [SPARE_LANE])
        self.assertEqual(results[2]["value"], 1 << SPARE_LANE)
        # Lane 3 carries logical lane 3, so the whole write is refused.
        with self.assertRaises(Refused):
            self.board.lane_test([3, SPARE_LANE])
        code, results, _ = run_lines(self.board, ["lane-test stop", "status"])
        self.assertEqual(code, 0)
        self.assertEqual(results[1]["lanes"]["refused"], False)
        self.board.wait_for("spare lane out of test", lambda: self.board.read("LANE_TEST") == 0, wait_s=30)

    def test_08_lane_test_at_the_receiver(self):
        """The bench's PRBS-7 checker saw one test on the spare with the one inserted error."""
        closing = self.simulated.close()
        rows = {row["physical"]: row for row in self.simulated.lane_tests()}
        self.assertEqual(len(rows), 13)
        spare = rows[SPARE_LANE]
        self.assertEqual((spare["starts"], spare["losses"], spare["errors"], spare["inserted"], spare["leaves"]),
                         (1, 0, 1, 1, 1), spare)
        self.assertGreaterEqual(spare["locks"], 1)
        self.assertGreater(spare["bits"], 0)
        for lane in range(SPARE_LANE):
            self.assertEqual((rows[lane]["starts"], rows[lane]["errors"]), (0, 0), rows[lane])
        self.assertEqual(closing["returncode"], 0, closing)


class BoardTraffic(unittest.TestCase):
    """Link status after the dropout, the trace of train 2, lane switches and the eye scan."""

    @classmethod
    def setUpClass(cls):
        cls.simulated = SimulatedBoard("traffic")
        cls.board = cls.simulated.board
        cls.switches = []
        wait_out_of_reset(cls.board)

    @classmethod
    def tearDownClass(cls):
        cls.closing = cls.simulated.close()
        print(f"\nboard traffic: {cls.closing}")

    def test_01_link_status_after_dropout(self):
        """Link 5 sends all-zero words for 50 slots in train 1. A locked link reads them as idle, so
        it keeps lock, counts no error and is confirmed again at the next frame start."""
        self.board.wait_for("training of train 1", lambda: (state := sequencer(self.board))["trains"] == 1
                            and state["training"] or state["trains"] > 1)
        code, results, _ = run_lines(self.board, ["trace arm --pre 0 --post 8191"])
        self.assertEqual(code, 0)
        wait_readout(self.board, 2)
        wait_frames(self.board, 2 * FRAMES)
        code, results, _ = run_lines(self.board, ["status", "trace stop", "trace dump"])
        self.assertEqual(code, 0)
        ends = [event for event in results[2]["events"] if event["code"] in (0x12, 0x13)]
        self.assertTrue(any(DROPOUT_LINK not in event["completed"] for event in ends), ends)
        self.assertEqual(ends[-1]["completed"], list(range(LINKS)))
        links = results[0]["links"]
        for row in links["links"]:
            self.assertEqual((row["locked"], row["lock_losses"], row["start_errors"]), (True, 0, 0), row)
        self.assertEqual(links["present_mask"], 0xFFFF)
        core = results[0]["core"]
        self.assertEqual((core["frames"], core["drops"], core["present"]), (2 * FRAMES, 0, 0xFFFF))
        # With gaps between frames an unconfirmed link is absent rather than sent with its bit set,
        # and link 5 is confirmed again at the next frame start, so the last frame has no bit set.
        self.assertEqual((links["unconfirmed_mask"], core["unconfirmed"]), (0, 0))
        self.assertEqual([row["link"] for row in links["links"] if row["unconfirmed"]], [])

    def test_02_trace_of_train_2(self):
        self.assertEqual(sequencer(self.board)["trains"], 2)
        code, results, _ = run_lines(self.board, ["trace arm --pre 0 --post 8191"])
        self.assertEqual(code, 0)
        self.assertEqual(results[0]["state"], "armed")
        wait_readout_end(self.board, 3)
        code, results, _ = run_lines(self.board, ["trace stop", "trace dump"])
        self.assertEqual(code, 0)
        dump = results[1]
        self.assertEqual(dump["lost"], 0)
        events = dump["events"]
        self.assertEqual(len(events), dump["length"])
        starts = [event for event in events if event["code"] in (0x11, 0x13)]
        ends = [event for event in events if event["code"] in (0x12, 0x13)]
        lost = [event for event in events if event["code"] == 0x32]
        self.assertEqual((len(starts), len(ends)), (FRAMES, FRAMES))
        self.assertEqual(ends[0]["completed"], list(range(16)))
        self.assertTrue(lost and all(event["links"] == [ERROR_LINK] for event in lost), lost)
        self.assertTrue(any(ERROR_LINK not in event["completed"] for event in ends))
        locked = [event for event in events if event["code"] == 0x31 and ERROR_LINK in event["links"]
                  and event["time"] > lost[0]["time"]]
        self.assertTrue(locked, "link locked again after the loss")
        times = [event["time"] for event in events]
        self.assertEqual(times, sorted(times))

    def test_03_failover_and_failback(self):
        wait_readout(self.board, 4)
        # The failed lane is tested while its traffic runs on the spare.
        code, results, _ = run_lines(self.board, ["lane failover 7", "lane-test start 7", "lane-test error 7",
                                                  "lane-test stop"])
        self.assertEqual(code, 0)
        self.assertEqual(results[0]["record"]["physical"], SPARE_LANE)
        self.assertEqual(results[1]["in_test"], [7])
        self.board.wait_for("lane 7 out of test", lambda: self.board.read("LANE_TEST") == 0, wait_s=60)
        code, more, _ = run_lines(self.board, ["lane failback 7", "lane swap 3 6"])
        self.assertEqual(code, 0)
        results = results[:1] + more
        self.assertEqual(results[1]["record"]["physical"], 7)
        type(self).switches = [(7, results[0]["record"]), (7, results[1]["record"])]
        steps = results[2]["steps"]
        self.assertEqual([step["physical"] for step in steps], [SPARE_LANE, 3, 6])
        type(self).switches += [(3, steps[0]["record"]), (6, steps[1]["record"]), (3, steps[2]["record"])]
        with self.assertRaises(Refused):
            self.board.lane_switch(5, 6)
        self.assertEqual(self.board.read("LANE_STATUS"), 0)

    def test_04_lane_decoder_log(self):
        """At the pins each recorded lane frame is the first one of its logical lane on the new lane."""
        self.assertTrue(self.switches, "the switch test ran first")
        self.simulated.close()
        frames = self.simulated.lane_frames()
        lanes = {}
        for logical, record in self.switches:
            old = lanes.get(logical, logical)
            lanes[logical] = record["physical"]
            own = [frame for frame in frames if frame["logical"] == logical]
            position = next((index for index, frame in enumerate(own) if frame["train"] >= 3
                             and frame["number"] == record["number"] and frame["physical"] == record["physical"]),
                            None)
            self.assertIsNotNone(position, f"lane frame {record['number']} of lane {logical} at the pins")
            self.assertGreater(position, 0)
            self.assertEqual(own[position - 1]["physical"], old, own[position - 1])

        # the PRBS-7 checker of physical lane 7, tested between the failover and the failback
        rows = {row["physical"]: row for row in self.simulated.lane_tests()}
        tested = rows[7]
        self.assertEqual((tested["starts"], tested["losses"], tested["errors"], tested["inserted"], tested["leaves"]),
                         (1, 0, 1, 1, 1), tested)
        for lane in set(range(13)) - {7}:
            self.assertEqual((rows[lane]["starts"], rows[lane]["errors"]), (0, 0), rows[lane])


class BoardEye(unittest.TestCase):
    """The eye of link 10 from the first training sweep, then a scan in the first readout."""

    @classmethod
    def setUpClass(cls):
        cls.simulated = SimulatedBoard("eye")
        cls.board = cls.simulated.board
        cls.sweep = None
        wait_out_of_reset(cls.board)

    @classmethod
    def tearDownClass(cls):
        print(f"\nboard eye: {cls.simulated.close()}")

    def test_01_eye_of_the_training_sweep(self):
        """The training sweep of link 10 fills the scan memory at every tap."""
        code, results, _ = run_lines(self.board, [f"scan {SCAN_LINK} --sweep"])
        self.assertEqual(code, 0)
        eye = results[0]["eyes"][0]
        self.assertEqual(eye["measured"], 128)
        self.assertEqual(eye["width_ps"], TAP_PS * eye["width_taps"])
        type(self).sweep = dict(eye, stored_tap=self.board.link_status(SCAN_LINK)["tap"])

    def test_02_listed_miss_sweep_eye(self):
        """Listed miss, which this test expects: the sweep grades each tap at the phase that passes
        there, not at the locked phase, so every tap is error-free and the eye spans all 128 taps
        (3,200 ps), wider than the bit. The test fails once the sweep gives a real eye."""
        if self.sweep is None:
            self.fail("the sweep test ran first")
        with self.assertRaisesRegex(AssertionError, r"^3200 not less than or equal to 2882\.1"):
            check_eye(self, self.sweep, self.sweep["stored_tap"])

    def test_03_eye_scan_in_a_readout(self):
        """A scan started with a readout against the eye of the ASIC model. Where it does not end
        before the next training, that training aborts it and the taps graded are checked. The
        next training gives the link the same tap and word offset as before."""
        before = self.board.link_status(SCAN_LINK)
        trains = sequencer(self.board)["trains"]
        wait_readout(self.board, trains)
        code, results, _ = run_lines(self.board, [f"scan {SCAN_LINK}"])
        if code == 0:
            eye = results[0]["eyes"][0]
            check_eye(self, eye, before["tap"])
        else:
            self.assertEqual(code, ScanIncomplete.exit_code, results)
            self.assertEqual(results[0]["error"], "ScanIncomplete")
            eye = results[0]["result"]["eyes"][0]
            written = [entry["tap"] for entry in eye["entries"] if entry["written"]]
            self.assertEqual(written, list(range(len(written))))
        # Every measured tap more than two taps from an edge of the model's eye is open inside
        # it and shows errors outside.
        low, high = model_eye(before["tap"])
        graded = [entry for entry in eye["entries"] if entry["measured"]]
        self.assertGreater(len(graded), 0)
        for entry in graded:
            if min(abs(entry["tap"] - low), abs(entry["tap"] - high)) > 2:
                self.assertEqual(entry["errors"] == 0, low < entry["tap"] < high, (low, high, entry))
        self.assertFalse(self.board.scan_status()["busy"])
        self.board.wait_for("training after the scan", lambda: (state := sequencer(self.board))["trains"] > trains
                            and not state["training"])
        after = self.board.link_status(SCAN_LINK)
        self.assertEqual((after["tap"], after["word_offset"], after["locked"]),
                         (before["tap"], before["word_offset"], True))


if __name__ == "__main__":
    unittest.main()
