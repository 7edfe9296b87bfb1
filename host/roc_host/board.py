import time

from . import trace
from .protocol import ProtocolStatus, RocError
from .registers import (HOST_RESET_BIT, IDENTITY, LINKS, LOGICAL_LANES, PHYSICAL_LANES, REGISTERS,
                        SCAN_ENTRIES, SOFT_RESET_BITS, SPARE_LANE, TAP_PS, address, reset_value)

SEQUENCER_STATES = {0: "off", 1: "burst", 2: "test pattern", 3: "training", 4: "stop",
                    5: "readout start", 6: "readout"}


class Refused(RocError):
    """The board refused a lane map, lane test or scan request and set its REFUSED bit."""

    exit_code = 7


class WaitTimeout(RocError):
    """The board did not reach the awaited state in time."""

    exit_code = 8


class Mismatch(RocError):
    """A value read back differs from what the table or the request says."""

    exit_code = 9


class ScanIncomplete(RocError):
    """An eye scan was aborted by a training, a link reset or ABORT. The taps graded before the
    abort are kept in result."""

    exit_code = 10

    def __init__(self, message, result):
        super().__init__(message)
        self.result = result


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Board:
    def __init__(self, bridge, wait_s=120.0, poll_s=0.05):
        self.bridge = bridge
        self.wait_s = wait_s
        self.poll_s = poll_s

    def read(self, name):
        return self.bridge.read(address(name))

    def write(self, name, value):
        self.bridge.write(address(name), value)

    def wait_for(self, what, condition, wait_s=None):
        """Polls condition() until it returns a true value, which is returned."""
        deadline = time.monotonic() + (self.wait_s if wait_s is None else wait_s)
        while True:
            result = condition()
            if result:
                return result
            if time.monotonic() > deadline:
                raise WaitTimeout(f"{what}: not seen within {self.wait_s if wait_s is None else wait_s} s")
            time.sleep(self.poll_s)

    # IDENTITY AND STATUS
    def identity(self):
        value = self.read("IDENTITY")
        if value != IDENTITY:
            raise Mismatch(f"IDENTITY reads {value:#010x}, expected {IDENTITY:#010x}")
        return {"identity": f"{value:#010x}", "design": "ROC", "version": value & 0xFF}

    def link_status(self, link):
        values = self.bridge.batch([("write", address("SELECT"), link), ("read", address("LINK_STATUS")),
                                    ("read", address("LINK_ERRORS")), ("read", address("LINK_LOCK"))])
        status, errors, lock = values
        delay = bits(status, 24, 16)
        return {
            "link": link,
            "trained": bool(status & 1),
            "locked": bool(status >> 1 & 1),
            "training_done": bool(status >> 2 & 1),
            "tap": bits(status, 14, 8),
            "delay": delay,
            "word_offset": delay // 10,
            "bit_offset": delay % 10,
            "start_errors": bits(errors, 15, 0),
            "lock_losses": bits(lock, 15, 0),
            "realignments": bits(lock, 31, 16),
        }

    def status(self):
        pll, resets = self.bridge.reads([address("PLL_STATUS"), address("RESET_STATUS")])
        result = {
            "pll": {"a_locked": bool(pll & 1), "b_locked": bool(pll >> 1 & 1),
                    "a_lost": bool(pll >> 8 & 1), "b_lost": bool(pll >> 9 & 1)},
            "in_reset": {domain: bool(resets >> bit & 1) for domain, bit in SOFT_RESET_BITS.items()},
            "was_in_reset": {domain: bool(resets >> (bit + 8) & 1) for domain, bit in SOFT_RESET_BITS.items()},
            "host_was_reset": bool(resets >> 11 & 1),
            "soft_reset": self.read("SOFT_RESET"),
        }
        result["links"] = self.optional("link", self.links)
        result["core"] = self.optional("core", self.core_status)
        result["lanes"] = self.optional("lane", self.lanes)
        return result

    def optional(self, domain, reader):
        """A domain in reset is reported as such instead of failing the whole status."""
        try:
            return reader()
        except ProtocolStatus as error:
            return {"error": type(error).__name__, "domain": domain}

    def links(self):
        summary, sequencer = self.bridge.reads([address("SUMMARY"), address("SEQUENCER")])
        present, unconfirmed = self.bridge.reads([address("PRESENT"), address("UNCONFIRMED")])
        rows = []
        for link in range(LINKS):
            row = self.link_status(link)
            row["present"] = bool(present >> link & 1)
            row["unconfirmed"] = bool(unconfirmed >> link & 1)
            rows.append(row)
        return {
            "sequencer": SEQUENCER_STATES.get(bits(sequencer, 2, 0), "unknown"),
            "training": bool(sequencer >> 4 & 1),
            "readout": bool(sequencer >> 5 & 1),
            "trains": bits(sequencer, 31, 16),
            "trained_mask": bits(summary, 15, 0),
            "locked_mask": bits(summary, 31, 16),
            "present_mask": present & 0xFFFF,
            "unconfirmed_mask": unconfirmed & 0xFFFF,
            "links": rows,
        }

    def core_status(self):
        names = ["TRAIN", "FRAMES", "DROPS", "ABANDONS", "PRESENT", "UNCONFIRMED", "COPY_LAST", "COPY_MAX",
                 "FRAMES_PER_TRAIN"]
        values = self.bridge.reads([address(name) for name in names])
        return {name.lower(): value for name, value in zip(names, values)}

    def lanes(self):
        maps = self.bridge.reads([address(f"LANE_MAP_{lane}") for lane in range(LOGICAL_LANES)])
        frames = self.bridge.reads([address(f"FRAMES_{lane}") for lane in range(LOGICAL_LANES)])
        switches = self.bridge.reads([address(f"SWITCH_{lane}") for lane in range(LOGICAL_LANES)])
        lane_status, lane_test = self.bridge.reads([address("LANE_STATUS"), address("LANE_TEST")])
        rows = []
        for lane in range(LOGICAL_LANES):
            rows.append({
                "logical": lane,
                "target": bits(maps[lane], 3, 0),
                "in_use": bits(maps[lane], 11, 8),
                "lane_frames": frames[lane],
                "switch": self.switch_record(switches[lane]),
            })
        return {"refused": bool(lane_status & 1), "in_test": [lane for lane in range(PHYSICAL_LANES)
                                                              if lane_test >> lane & 1],
                "lanes": rows}

    @staticmethod
    def switch_record(value):
        if not value >> 31 & 1:
            return None
        return {"number": bits(value, 23, 0), "physical": bits(value, 27, 24)}

    # RAW ACCESS
    def raw_read(self, name):
        return self.bridge.read(address(name))

    def raw_write(self, name, value):
        self.bridge.write(address(name), value)

    def raw_burst(self, name, count):
        return self.bridge.burst_read(address(name), count)

    # RESETS
    def soft_reset(self, domain):
        """Holds one domain in reset through its SOFT_RESET bit, then releases it."""
        bit = SOFT_RESET_BITS[domain]
        self.write("SOFT_RESET", 1 << bit)
        held = self.read("RESET_STATUS")
        if not held >> bit & 1:
            raise Mismatch(f"RESET_STATUS {held:#010x} does not show the {domain} domain in reset")
        self.write("SOFT_RESET", 0)
        readings = []

        def released():
            readings.append(self.read("RESET_STATUS"))
            return not readings[-1] >> bit & 1

        self.wait_for(f"{domain} domain out of reset", released, wait_s=10.0)
        return {"domain": domain, "held": f"{held:#010x}", "released": f"{readings[-1]:#010x}",
                "polls": len(readings)}

    def host_reset(self):
        """Resets the host domain by command. The OK reply is awaited before anything else is sent."""
        self.write("SOFT_RESET", 1 << HOST_RESET_BIT)
        value = self.read("RESET_STATUS")
        if not value >> 11 & 1:
            raise Mismatch(f"RESET_STATUS {value:#010x} after the host reset, bit 11 clear")
        self.write("RESET_STATUS", 1 << 11)
        return {"domain": "host", "reset_status": f"{value:#010x}", "soft_reset": self.read("SOFT_RESET")}

    # LINK TRAINING
    def training(self, restart=False):
        """Waits for the next training to end and returns each link's result. With restart the
        link domain is reset first, so the sequencer starts a train at once."""
        trains = bits(self.read("SEQUENCER"), 31, 16)
        if restart:
            self.soft_reset("link")
            trains = 0
        self.wait_for("end of the next training",
                      lambda: bits(value := self.read("SEQUENCER"), 31, 16) > trains or (restart and
                      bits(value, 31, 16) >= 1))
        result = self.links()
        return result

    # LANE MAP
    def lane_switch(self, logical, physical):
        """Writes a lane map target and waits for the switch record of the logical lane."""
        if not 0 <= logical < LOGICAL_LANES or not 0 <= physical < PHYSICAL_LANES:
            raise RocError(f"logical lane {logical} or physical lane {physical} out of range")
        map_name = f"LANE_MAP_{logical}"
        switch_name = f"SWITCH_{logical}"
        before = self.read(map_name)
        record_before = self.read(switch_name)
        if bits(before, 11, 8) == physical and bits(before, 3, 0) == physical:
            return {"logical": logical, "physical": physical, "switched": False, "record": self.switch_record(record_before)}
        # A lane that has just left its test sends K28.5 for a while and refuses a map write.
        try:
            self.wait_for(f"physical lane {physical} out of test",
                          lambda: not self.read("LANE_TEST") >> physical & 1, wait_s=2.0)
        except WaitTimeout:
            raise Refused(f"physical lane {physical} is in test") from None
        self.write(map_name, physical)
        status = self.read("LANE_STATUS")
        if status & 1:
            self.write("LANE_STATUS", 1)
            raise Refused(f"LANE_MAP {logical} = {physical} refused (REFUSED set, now cleared)")
        # A write back to the lane in use before the switch took effect records nothing.
        if bits(before, 11, 8) == physical:
            return {"logical": logical, "physical": physical, "switched": False, "record": self.switch_record(record_before)}
        record = self.wait_for(f"switch record of logical lane {logical} on physical lane {physical}",
                               lambda: (value := self.read(switch_name)) != record_before and value >> 31 & 1
                               and bits(value, 27, 24) == physical and value)
        after = self.read(map_name)
        return {"logical": logical, "physical": physical, "switched": True,
                "record": self.switch_record(record), "lane_map": f"{after:#010x}"}

    def failover(self, logical, spare=SPARE_LANE):
        return self.lane_switch(logical, spare)

    def failback(self, logical):
        return self.lane_switch(logical, logical)

    def swap(self, first, second):
        """Exchanges the physical lanes of two logical lanes through a free lane."""
        first_lane = bits(self.read(f"LANE_MAP_{first}"), 11, 8)
        second_lane = bits(self.read(f"LANE_MAP_{second}"), 11, 8)
        used = {bits(self.read(f"LANE_MAP_{lane}"), 11, 8) for lane in range(LOGICAL_LANES)}
        used |= {bits(self.read(f"LANE_MAP_{lane}"), 3, 0) for lane in range(LOGICAL_LANES)}
        free = [lane for lane in range(PHYSICAL_LANES) if lane not in used]
        if not free:
            raise Refused("no free physical lane to swap through")
        steps = [self.lane_switch(first, free[0]), self.lane_switch(second, first_lane),
                 self.lane_switch(first, second_lane)]
        return {"first": first, "second": second, "through": free[0], "steps": steps}

    # TRACE
    def trace_arm(self, pre=None, post=None, match=None):
        if pre is not None:
            self.write("TRACE_PRE", pre)
        if post is not None:
            self.write("TRACE_POST", post)
        if match is not None:
            self.write("TRACE_MATCH", match)
        self.write("TRACE_LOST", 0)
        self.write("TRACE_CONTROL", 1)
        return self.trace_status()

    def trace_trigger(self):
        self.write("TRACE_CONTROL", 2)
        return self.trace_status()

    def trace_stop(self):
        self.write("TRACE_CONTROL", 4)
        return self.trace_status()

    def trace_status(self):
        status, length, position, lost = self.bridge.reads(
            [address("TRACE_STATUS"), address("TRACE_LENGTH"), address("TRACE_POSITION"), address("TRACE_LOST")])
        return {"state": trace.STATES[status & 3], "triggered": bool(status >> 2 & 1),
                "length": length, "position": position, "lost": lost}

    def trace_dump(self):
        status = self.trace_status()
        self.write("TRACE_INDEX", 0)
        words = self.bridge.burst_read(address("TRACE_DATA"), 3 * status["length"])
        status["events"] = trace.decode(words)
        return status

    # EYE SCAN
    def scan_status(self):
        value = self.read("SCAN_STATUS")
        return {"busy": bool(value & 1), "done": bool(value >> 1 & 1), "incomplete": bool(value >> 2 & 1),
                "source": "sweep" if value >> 3 & 1 else "scan", "link": bits(value, 7, 4),
                "unread": bool(value >> 8 & 1), "refused": bool(value >> 16 & 1), "value": value}

    def scan_memory(self):
        self.write("SCAN_INDEX", 0)
        words = self.bridge.burst_read(address("SCAN_DATA"), SCAN_ENTRIES)
        return [{"tap": tap, "errors": bits(word, 15, 0), "words": bits(word, 23, 16),
                 "measured": bool(word >> 30 & 1), "written": bool(word >> 31 & 1)}
                for tap, word in enumerate(words)]

    def eye_scan(self, link):
        """Scans one locked link over taps 0 to 127 and returns its eye."""
        status = self.scan_status()
        if status["refused"]:
            self.write("SCAN_STATUS", 1 << 16)
        self.write("SCAN_CONTROL", link | 1 << 8)
        status = self.scan_status()
        if status["refused"]:
            self.write("SCAN_STATUS", 1 << 16)
            raise Refused(f"eye scan of link {link} refused (training, link not locked or a scan busy)")
        status = self.wait_for(f"end of the eye scan of link {link}",
                               lambda: (value := self.scan_status()) and not value["busy"] and value)
        if status["link"] != link or status["source"] != "scan":
            raise Mismatch(f"eye scan of link {link} ended with SCAN_STATUS {status['value']:#010x}")
        eye = self.eye(link, "scan", self.scan_memory())
        eye["complete"] = status["done"] and not status["incomplete"]
        if not eye["complete"]:
            written = sum(1 for entry in eye["entries"] if entry["written"])
            raise ScanIncomplete(f"eye scan of link {link} aborted after {written} taps, "
                                 f"SCAN_STATUS {status['value']:#010x}", {"eyes": [eye]})
        return eye

    def sweep_eye(self, link):
        """Reads the eye of a link from its next training sweep."""
        status = self.scan_status()
        if status["unread"]:
            self.scan_memory()
        self.write("SWEEP_LINK", link | 1 << 4)
        trains = bits(self.read("SEQUENCER"), 31, 16)
        self.wait_for(f"training sweep of link {link}",
                      lambda: (value := self.scan_status()) and value["done"] and value["source"] == "sweep"
                      and value["link"] == link and bits(self.read("SEQUENCER"), 31, 16) > trains)
        self.write("SWEEP_LINK", 0)
        return dict(self.eye(link, "sweep", self.scan_memory()), complete=True)

    @staticmethod
    def eye(link, source, entries):
        """The widest run of taps whose measured entries show no error. An edge is closed where a
        measured tap with errors bounds the run, and open where only unmeasured taps or the end
        of the line lie beyond it."""
        best = (0, None, None)
        start = None
        last_good = None
        for entry in entries + [{"tap": SCAN_ENTRIES, "measured": True, "errors": 1}]:
            if not entry["measured"]:
                continue
            if entry["errors"] == 0:
                if start is None:
                    start = entry["tap"]
                last_good = entry["tap"]
            else:
                if start is not None and last_good - start + 1 > best[0]:
                    best = (last_good - start + 1, start, last_good)
                start = None
        width, low, high = best
        unmeasured = sum(1 for entry in entries if not entry["measured"] and low is not None
                         and low <= entry["tap"] <= high)
        closed_low = closed_high = False
        if low is not None:
            below = [entry for entry in entries if entry["tap"] < low and entry["measured"]]
            above = [entry for entry in entries if entry["tap"] > high and entry["measured"]]
            closed_low = bool(below) and below[-1]["errors"] > 0
            closed_high = bool(above) and above[0]["errors"] > 0
        return {"link": link, "source": source, "width_taps": width, "width_ps": width * TAP_PS,
                "first_tap": low, "last_tap": high, "closed": closed_low and closed_high,
                "unmeasured_in_eye": unmeasured, "measured": sum(1 for entry in entries if entry["measured"]),
                "entries": entries}

    # LANE TEST PATTERN
    def lane_test(self, lanes):
        mask = sum(1 << lane for lane in lanes)
        self.write("LANE_TEST", mask)
        status = self.read("LANE_STATUS")
        if status & 1:
            self.write("LANE_STATUS", 1)
            raise Refused(f"LANE_TEST {mask:#06x} refused (a lane is a target or still in use)")
        return self.lane_test_status()

    def lane_test_error(self, lanes):
        self.write("LANE_ERROR", sum(1 << lane for lane in lanes))
        return self.lane_test_status()

    def lane_test_status(self):
        value = self.read("LANE_TEST")
        return {"in_test": [lane for lane in range(PHYSICAL_LANES) if value >> lane & 1], "value": value}

    # REGISTER CHECK
    def check_registers(self, parameters):
        """Compares every register after reset with the table, and every unlisted address with 0."""
        rows = []
        listed = {register["address"] for register in REGISTERS}
        for register in REGISTERS:
            rows.append(self.check_register(register, parameters))
        for value in range(0x100):
            if value in listed:
                continue
            # The trace capture owns 0xA0 to 0xAF and answers for every address in it.
            read = self.bridge.read(value)
            rows.append({"name": f"{value:#04x}", "address": value, "check": "unlisted", "read": read,
                         "expected": 0, "ok": read == 0})
        return rows

    def check_register(self, register, parameters):
        row = {"name": register["name"], "address": register["address"], "check": register["board"]}
        if register["board"] == "action":
            row["ok"] = True
            return row
        value = self.bridge.read(register["address"])
        row["read"] = value
        problems = []
        if value & ~register["readable"] & 0xFFFFFFFF:
            problems.append(f"bits {value & ~register['readable'] & 0xFFFFFFFF:#x} outside the fields")
        if register["board"] in ("value", "write") and register["reset"] is not None:
            expected = reset_value(register, parameters)
            row["expected"] = expected
            if value != expected:
                problems.append(f"reads {value:#x}, reset value {expected:#x}")
        if register["board"] == "write":
            writable = register["writable"]
            for pattern in (0x5A5A5A5A & writable, 0x2D2D2D2D & writable):
                self.bridge.write(register["address"], pattern)
                back = self.bridge.read(register["address"])
                if back != pattern:
                    problems.append(f"wrote {pattern:#x}, read {back:#x}")
            self.bridge.write(register["address"], value)
        if register["access"] == "R" and register["board"] == "value":
            # A write to a read-only register changes nothing.
            self.bridge.write(register["address"], ~value & 0xFFFFFFFF)
            back = self.bridge.read(register["address"])
            if back != value:
                problems.append(f"read only, but reads {back:#x} after a write")
        row["ok"] = not problems
        if problems:
            row["problems"] = problems
        return row

