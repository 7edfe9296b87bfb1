import struct

READ = 0x01
WRITE = 0x02
BURST_READ = 0x03

OK = 0x00
STATUS_NAMES = {0x00: "OK", 0x01: "DOMAIN_IN_RESET", 0x02: "TIMEOUT", 0x03: "BAD_COMMAND"}
BURST_LIMIT = 0xFFFF


class RocError(Exception):
    """An error of the board or of the link to it, with the exit code of roc-host."""

    exit_code = 1


class ProtocolStatus(RocError):
    """A reply status other than OK."""

    status = None

    def __init__(self, command, address, detail=""):
        self.command = command
        self.address = address
        text = f"{type(self).__name__} on {command} {address:#04x}"
        super().__init__(text + (f" ({detail})" if detail else ""))


class DomainInReset(ProtocolStatus):
    status = 0x01
    exit_code = 3


class Timeout(ProtocolStatus):
    status = 0x02
    exit_code = 4


class BadCommand(ProtocolStatus):
    status = 0x03
    exit_code = 5


class UnknownStatus(ProtocolStatus):
    exit_code = 6


class LinkError(RocError):
    """The transport gave too few bytes or none at all."""

    exit_code = 2


STATUS_ERRORS = {error.status: error for error in (DomainInReset, Timeout, BadCommand)}


def raise_status(status, command, address, detail=""):
    if status == OK:
        return
    error = STATUS_ERRORS.get(status)
    if error is None:
        raise UnknownStatus(command, address, f"status {status:#04x}")
    raise error(command, address, detail)


class Bridge:
    """Register access through the host byte protocol on any transport."""

    def __init__(self, transport, timeout_s=2.0):
        self.transport = transport
        self.timeout_s = timeout_s

    def _receive(self, count, what):
        data = self.transport.read(count, self.timeout_s)
        if len(data) != count:
            raise LinkError(f"{what}: {len(data)} of {count} reply bytes within {self.timeout_s} s")
        return data

    def read(self, address):
        self.transport.write(bytes([READ, address & 0xFF]))
        reply = self._receive(5, f"READ {address:#04x}")
        raise_status(reply[0], "READ", address)
        return struct.unpack("<I", reply[1:])[0]

    def write(self, address, value):
        self.transport.write(bytes([WRITE, address & 0xFF]) + struct.pack("<I", value & 0xFFFFFFFF))
        reply = self._receive(1, f"WRITE {address:#04x}")
        raise_status(reply[0], "WRITE", address)

    def burst_read(self, address, count):
        """Reads one address count times. Long bursts go out as several commands."""
        words = []
        while len(words) < count or count == 0:
            part = min(count - len(words), BURST_LIMIT)
            self.transport.write(bytes([BURST_READ, address & 0xFF]) + struct.pack("<H", part))
            reply = self._receive(4 * part + 1, f"BURST_READ {address:#04x} x {part}")
            # The words after a failure are zero, the status names the first failure.
            raise_status(reply[-1], "BURST_READ", address, f"{len(words)} words read before this burst")
            words.extend(struct.unpack(f"<{part}I", reply[:-1]))
            if count == 0:
                break
        return words

    def reads(self, addresses):
        """Several reads sent back to back, with their replies collected in order."""
        self.transport.write(b"".join(bytes([READ, address & 0xFF]) for address in addresses))
        values = []
        first_error = None
        for address in addresses:
            reply = self._receive(5, f"READ {address:#04x}")
            if reply[0] != OK and first_error is None:
                first_error = (reply[0], address)
            values.append(struct.unpack("<I", reply[1:])[0])
        if first_error:
            raise_status(first_error[0], "READ", first_error[1])
        return values

    def batch(self, operations):
        """Reads and writes sent back to back. Returns the values read, in order."""
        commands = bytearray()
        for operation in operations:
            if operation[0] == "read":
                commands += bytes([READ, operation[1] & 0xFF])
            else:
                commands += bytes([WRITE, operation[1] & 0xFF]) + struct.pack("<I", operation[2] & 0xFFFFFFFF)
        self.transport.write(bytes(commands))
        values = []
        first_error = None
        for operation in operations:
            if operation[0] == "read":
                reply = self._receive(5, f"READ {operation[1]:#04x}")
                values.append(struct.unpack("<I", reply[1:])[0])
            else:
                reply = self._receive(1, f"WRITE {operation[1]:#04x}")
            if reply[0] != OK and first_error is None:
                first_error = (reply[0], operation[0].upper(), operation[1])
        if first_error:
            raise_status(*first_error)
        return values

    def raw(self, data, reply_bytes):
        """Sends bytes as they are and returns the reply bytes, for protocol tests."""
        self.transport.write(bytes(data))
        return self._receive(reply_bytes, "raw command")
