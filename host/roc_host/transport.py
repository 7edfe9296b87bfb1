import socket
import time

from .protocol import LinkError


class SimTransport:
    """The simulated board: the FT232H byte stream over one TCP connection."""

    def __init__(self, port, host="127.0.0.1", connect_timeout_s=30.0):
        deadline = time.monotonic() + connect_timeout_s
        while True:
            try:
                self.socket = socket.create_connection((host, port), timeout=5.0)
                break
            except OSError as error:
                if time.monotonic() > deadline:
                    raise LinkError(f"no simulated board on {host}:{port}: {error}") from error
                time.sleep(0.1)
        self.socket.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
        self.pending = bytearray()

    def write(self, data):
        try:
            self.socket.sendall(data)
        except OSError as error:
            raise LinkError(f"simulated board: {error}") from error

    def read(self, count, timeout_s):
        deadline = time.monotonic() + timeout_s
        while len(self.pending) < count:
            left = deadline - time.monotonic()
            if left <= 0:
                break
            self.socket.settimeout(left)
            try:
                chunk = self.socket.recv(65536)
            except socket.timeout:
                break
            except OSError as error:
                raise LinkError(f"simulated board: {error}") from error
            if not chunk:
                break
            self.pending.extend(chunk)
        data = bytes(self.pending[:count])
        del self.pending[:count]
        return data

    def close(self):
        self.socket.close()


class Ft232hTransport:
    """An FT232H in 245 synchronous FIFO mode through pyftdi.

    The EEPROM of the FT232H must select the 245 FIFO mode for channel A. Synchronous mode is
    then entered by the bit mode commands below, after which the chip drives CLKOUT at 60 MHz.
    """

    LATENCY_MS = 2
    CHUNK = 0x10000

    def __init__(self, url="ftdi://ftdi:232h/1", device=None):
        from pyftdi.ftdi import Ftdi

        self.device = Ftdi() if device is None else device
        self.device.open_from_url(url)
        self.device.set_bitmode(0xFF, Ftdi.BitMode.RESET)
        self.device.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
        self.device.set_latency_timer(self.LATENCY_MS)
        self.device.read_data_set_chunksize(self.CHUNK)
        self.device.write_data_set_chunksize(self.CHUNK)
        self.device.set_flowctrl("hw")
        self.device.purge_buffers()

    def write(self, data):
        written = 0
        while written < len(data):
            count = self.device.write_data(data[written:])
            if count <= 0:
                raise LinkError("FT232H accepted no byte")
            written += count

    def read(self, count, timeout_s):
        deadline = time.monotonic() + timeout_s
        data = bytearray()
        while len(data) < count:
            data.extend(self.device.read_data_bytes(count - len(data), attempt=1))
            if len(data) < count:
                if time.monotonic() > deadline:
                    break
                time.sleep(0.0005)
        return bytes(data)

    def close(self):
        self.device.close()
