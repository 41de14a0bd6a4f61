import ctypes
import unittest

import common  # noqa: F401
from serenje import transport
from serenje.transport import TransportTimeout, UsbTransport


class Call:
    def __init__(self, function):
        self.function = function

    def __call__(self, *arguments):
        return self.function(*arguments)


class FakeLibrary:
    # reads come back from a script of (bytes, clock advance) and every call is recorded
    def __init__(self, reads=()):
        self.reads = list(reads)
        self.clock = 0
        self.read_sizes = []
        self.written = bytearray()
        self.settings = {}
        for name in ("ftdi_new", "ftdi_free", "ftdi_get_error_string", "ftdi_set_interface", "ftdi_usb_open_desc",
                     "ftdi_usb_close", "ftdi_set_bitmode", "ftdi_set_latency_timer", "ftdi_read_data_set_chunksize",
                     "ftdi_write_data_set_chunksize", "ftdi_setflowctrl", "ftdi_tcioflush", "ftdi_read_data",
                     "ftdi_write_data", "serenje_standin_cycles", "serenje_standin_idle", "serenje_standin_control"):
            setattr(self, name, Call(getattr(self, "_" + name, lambda *arguments: 0)))

    def _ftdi_new(self):
        return 1

    def _ftdi_get_error_string(self, context):
        return b"fake"

    def _ftdi_set_latency_timer(self, context, latency):
        self.settings["latency"] = latency
        return 0

    def _ftdi_read_data_set_chunksize(self, context, size):
        self.settings["chunk"] = size
        return 0

    def _serenje_standin_cycles(self, context):
        return self.clock

    def _ftdi_write_data(self, context, data, size):
        self.written += data[:size]
        return size

    def _ftdi_read_data(self, context, space, size):
        self.read_sizes.append(size)
        data, advance = self.reads.pop(0) if self.reads else (b"", 60_000)
        self.clock += advance
        data = data[:size]
        ctypes.memmove(space, data, len(data))
        return len(data)


def open_usb(fake):
    loader = transport.ctypes.CDLL
    transport.ctypes.CDLL = lambda path: fake
    try:
        return UsbTransport()
    finally:
        transport.ctypes.CDLL = loader


class UsbTransportTest(unittest.TestCase):
    def test_settings(self):
        fake = FakeLibrary()
        link = open_usb(fake)
        self.assertEqual(fake.settings, {"latency": 1, "chunk": 4096})
        self.assertEqual(link.window_bytes, transport.HOST_TO_CARD_BYTES)
        self.assertTrue(link.allows_short_image)

    def test_reads_only_the_expected_bytes(self):
        fake = FakeLibrary([(b"\x90\x01", 10), (b"\x02\x03\x04\xA1", 10)])
        link = open_usb(fake)
        self.assertEqual(link.receive(5, 1_000), b"\x90\x01\x02\x03\x04")
        self.assertEqual(fake.read_sizes, [5, 3])

    def test_limit_counts_one_expiry(self):
        # a card answer within its limit can sit in the part until the next expiry
        fake = FakeLibrary([(b"", 600), (b"\x91", 59_400)])
        link = open_usb(fake)
        self.assertEqual(link.receive(1, 4_362), b"\x91")

    def test_empty_read_after_the_limit_times_out(self):
        fake = FakeLibrary([(b"\xA0", 100)])
        link = open_usb(fake)
        with self.assertRaises(TransportTimeout) as caught:
            link.receive(5, 4_362)
        self.assertEqual(caught.exception.received, b"\xA0")
        self.assertEqual(len(fake.read_sizes), 2)

    def test_write_whole_batch(self):
        fake = FakeLibrary()
        link = open_usb(fake)
        link.send(b"\x10\x00\x00\x00\x00" * 3)
        self.assertEqual(bytes(fake.written), b"\x10\x00\x00\x00\x00" * 3)


if __name__ == "__main__":
    unittest.main()
