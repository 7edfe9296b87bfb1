import io
import json
import struct
import unittest
from contextlib import redirect_stdout

from roc_host import cli, protocol
from roc_host.board import Board
from roc_host.protocol import BadCommand, Bridge, DomainInReset, LinkError, Timeout
from roc_host.registers import address
from roc_host.trace import decode


class ScriptedBoard:
    """Answers the host byte protocol from a dictionary of registers, with a status per address."""

    def __init__(self, registers=None, statuses=None):
        self.registers = dict(registers or {})
        self.statuses = dict(statuses or {})
        self.incoming = bytearray()
        self.outgoing = bytearray()
        self.sent = bytearray()

    def write(self, data):
        self.sent += data
        self.incoming += data
        self.serve()

    def serve(self):
        while self.incoming:
            command = self.incoming[0]
            if command not in (protocol.READ, protocol.WRITE, protocol.BURST_READ):
                del self.incoming[:1]
                self.outgoing.append(0x03)
                continue
            length = {protocol.READ: 2, protocol.WRITE: 6, protocol.BURST_READ: 4}[command]
            if len(self.incoming) < length:
                return
            address = self.incoming[1]
            status = self.statuses.get(address, 0)
            if command == protocol.READ:
                value = self.registers.get(address, 0) if status == 0 else 0
                self.outgoing += bytes([status]) + struct.pack("<I", value)
            elif command == protocol.WRITE:
                if status == 0:
                    self.registers[address] = struct.unpack("<I", self.incoming[2:6])[0]
                self.outgoing.append(status)
            else:
                count = struct.unpack("<H", self.incoming[2:4])[0]
                value = self.registers.get(address, 0) if status == 0 else 0
                self.outgoing += struct.pack("<I", value) * count + bytes([status])
            del self.incoming[:length]

    def read(self, count, timeout_s):
        data = bytes(self.outgoing[:count])
        del self.outgoing[:count]
        return data

    def close(self):
        pass


class ProtocolTest(unittest.TestCase):
    def test_read_write_bytes(self):
        board = ScriptedBoard({0x00: 0x524F4301})
        bridge = Bridge(board)
        self.assertEqual(bridge.read(0x00), 0x524F4301)
        bridge.write(0x01, 0x12345678)
        self.assertEqual(bytes(board.sent), bytes([1, 0, 2, 1, 0x78, 0x56, 0x34, 0x12]))
        self.assertEqual(bridge.read(0x01), 0x12345678)

    def test_burst_read(self):
        bridge = Bridge(ScriptedBoard({0xA3: 4096}))
        self.assertEqual(bridge.burst_read(0xA3, 3), [4096] * 3)
        self.assertEqual(bridge.burst_read(0xA3, 0), [])

    def test_statuses_become_named_errors(self):
        bridge = Bridge(ScriptedBoard(statuses={0x80: 1, 0x41: 2}))
        with self.assertRaises(DomainInReset) as caught:
            bridge.read(0x80)
        self.assertEqual(caught.exception.exit_code, 3)
        with self.assertRaises(Timeout) as caught:
            bridge.write(0x41, 5)
        self.assertEqual(caught.exception.exit_code, 4)
        with self.assertRaises(DomainInReset):
            bridge.burst_read(0x80, 4)
        with self.assertRaises(BadCommand):
            protocol.raise_status(bridge.raw([0x7E], 1)[0], "raw", 0x7E)

    def test_short_reply_is_a_link_error(self):
        class Silent(ScriptedBoard):
            def read(self, count, timeout_s):
                return b""

        with self.assertRaises(LinkError):
            Bridge(Silent(), timeout_s=0.01).read(0)

    def test_batch_keeps_order_and_reports_first_failure(self):
        board = ScriptedBoard({0x44: 7}, statuses={0x45: 1})
        bridge = Bridge(board)
        self.assertEqual(bridge.batch([("write", 0x43, 3), ("read", 0x44)]), [7])
        with self.assertRaises(DomainInReset):
            bridge.batch([("read", 0x44), ("read", 0x45), ("read", 0x44)])


class DecodeTest(unittest.TestCase):
    def test_entry_fields(self):
        # timestamp 0x01234567, code 0x32, payload link 3
        words = [0x0000_0008, (0x234567 << 8) | 0x32, 0x01]
        event = decode(words)[0]
        self.assertEqual(event["time"], 0x01234567)
        self.assertEqual(event["event"], "link lost")
        self.assertEqual(event["links"], [3])

    def test_lane_switch(self):
        event = decode([(7 << 28) | (12 << 24) | 40, 0x42, 0])[0]
        self.assertEqual((event["logical"], event["physical"], event["number"]), (7, 12, 40))

    def test_eye_width(self):
        entries = [{"tap": tap, "measured": True, "errors": 0 if 40 <= tap <= 79 else 5} for tap in range(128)]
        eye = Board.eye(2, "scan", entries)
        self.assertEqual((eye["width_taps"], eye["width_ps"], eye["first_tap"], eye["closed"]), (40, 1000, 40, True))
        entries[60]["measured"] = False
        entries[90]["errors"] = 0
        eye = Board.eye(2, "scan", entries)
        self.assertEqual((eye["width_taps"], eye["unmeasured_in_eye"]), (40, 1))
        # unmeasured taps above the run leave its upper edge open
        for entry in entries[80:]:
            entry["measured"] = False
        self.assertFalse(Board.eye(2, "scan", entries)["closed"])


class StatusTest(unittest.TestCase):
    """The unconfirmed mask of the last complete frame comes from UNCONFIRMED, per link and whole."""

    def status(self, json_output):
        scripted = ScriptedBoard({address("PRESENT"): 0xFFFF, address("UNCONFIRMED"): 0x0120})
        board = Board(Bridge(scripted, 1.0), wait_s=1.0)
        arguments = cli.parser().parse_args(["--transport", "sim"] + (["--json"] if json_output else []) +
                                            ["session"])
        output = io.StringIO()
        with redirect_stdout(output):
            self.assertEqual(cli.session(arguments, board, ["status"]), 0)
        return output.getvalue()

    def test_json(self):
        result = json.loads(self.status(True))
        self.assertEqual(result["core"]["unconfirmed"], 0x0120)
        self.assertEqual(result["links"]["unconfirmed_mask"], 0x0120)
        self.assertEqual([link for link, row in enumerate(result["links"]["links"]) if row["unconfirmed"]], [5, 8])

    def test_table(self):
        lines = self.status(False).splitlines()
        start = next(index for index, line in enumerate(lines) if line.startswith("link "))
        column = lines[start].split().index("unconfirmed")
        rows = {}
        for line in lines[start + 1:]:
            if not line.split()[0].isdigit():
                break
            rows[int(line.split()[0])] = line.split()[column]
        self.assertEqual([link for link, value in rows.items() if value == "yes"], [5, 8])
        self.assertEqual(sorted(set(rows.values())), ["no", "yes"])
        self.assertIn("unconfirmed 0x0120", next(line for line in lines if line.startswith("core:")))


if __name__ == "__main__":
    unittest.main()
