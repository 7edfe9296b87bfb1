import unittest

from pyftdi.ftdi import Ftdi

from roc_host.transport import Ft232hTransport


class StandIn:
    """Stand-in for pyftdi's Ftdi object. It records the calls and loops written bytes back as
    replies from a fixed queue."""

    def __init__(self, replies=b""):
        self.calls = []
        self.replies = bytearray(replies)
        self.written = bytearray()

    def __getattr__(self, name):
        def record(*arguments, **keywords):
            self.calls.append((name, arguments))
        return record

    def write_data(self, data):
        self.calls.append(("write_data", (bytes(data),)))
        self.written += data
        return len(data)

    def read_data_bytes(self, size, attempt=1):
        data = bytes(self.replies[:size])
        del self.replies[:size]
        return bytearray(data)


class Ft232hSetupTest(unittest.TestCase):
    def test_synchronous_fifo_setup(self):
        device = StandIn()
        Ft232hTransport("ftdi://ftdi:232h/1", device=device)
        names = [call[0] for call in device.calls]
        self.assertEqual(names, ["open_from_url", "set_bitmode", "set_bitmode", "set_latency_timer",
                                 "read_data_set_chunksize", "write_data_set_chunksize", "set_flowctrl",
                                 "purge_buffers"])
        self.assertEqual(device.calls[0][1], ("ftdi://ftdi:232h/1",))
        # reset the bit mode, then 245 synchronous FIFO with every data pin in use
        self.assertEqual(device.calls[1][1], (0xFF, Ftdi.BitMode.RESET))
        self.assertEqual(device.calls[2][1], (0xFF, Ftdi.BitMode.SYNCFF))
        self.assertEqual(device.calls[6][1], ("hw",))

    def test_bytes_pass_unchanged(self):
        device = StandIn(bytes([0, 1, 0x43, 0x4F, 0x52]))
        transport = Ft232hTransport(device=device)
        transport.write(bytes([1, 0]))
        self.assertEqual(bytes(device.written), bytes([1, 0]))
        self.assertEqual(transport.read(5, 0.1), bytes([0, 1, 0x43, 0x4F, 0x52]))
        self.assertEqual(transport.read(1, 0.01), b"")


if __name__ == "__main__":
    unittest.main()
