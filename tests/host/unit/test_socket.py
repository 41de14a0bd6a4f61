import os
import socket
import struct
import tempfile
import threading
import time
import unittest

import common  # noqa: F401
from serenje.transport import CardBusy, SocketTransport, TransportTimeout, UsbTransport


def read_exactly(connection, count):
    data = bytearray()
    while len(data) < count:
        chunk = connection.recv(count - len(data))
        if not chunk:
            raise EOFError
        data += chunk
    return bytes(data)


class FakeBench:
    # card bytes are scheduled by bench cycle, and the bench runs only while it serves a wait
    def __init__(self, schedule=(), wall_delay=0.0, busy=False, start_cycles=0, room=None):
        self.folder = tempfile.TemporaryDirectory()
        self.path = os.path.join(self.folder.name, "card")
        self.schedule = sorted(schedule)
        self.wall_delay = wall_delay
        self.busy = busy
        self.cycles = start_cycles
        self.host_bytes = bytearray()
        self.room = room
        self.writes = []
        self.waits = []
        self.controls = []
        self.listener = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        self.listener.bind(self.path)
        self.listener.listen(2)
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def held(self, moment):
        return sum(len(data) for at, data in self.schedule if at <= moment)

    def serve(self):
        connection, _ = self.listener.accept()
        with connection:
            if self.busy:
                connection.sendall(b"B")
                return
            connection.sendall(b"H" + struct.pack("<IQ", 2, self.cycles))
            try:
                while True:
                    kind = read_exactly(connection, 1)
                    if kind == b"D":
                        limit, count = struct.unpack("<QI", read_exactly(connection, 12))
                        data = read_exactly(connection, count)
                        taken = count if self.room is None else min(count, self.room - len(self.host_bytes))
                        self.host_bytes += data[:taken]
                        self.writes.append((limit, count))
                        if taken < count:
                            self.cycles += limit
                        connection.sendall(b"T" + struct.pack("<QI", self.cycles, taken))
                    elif kind == b"P":
                        connection.sendall(b"P" + struct.pack("<Q", self.cycles))
                    elif kind == b"W":
                        limit, want = struct.unpack("<QI", read_exactly(connection, 12))
                        self.waits.append((limit, want))
                        connection.sendall(self.run(limit, want))
                    elif kind == b"C":
                        (count,) = struct.unpack("<I", read_exactly(connection, 4))
                        text = read_exactly(connection, count).decode()
                        self.controls.append(text)
                        reply = ("done " + text).encode()
                        connection.sendall(b"K" + struct.pack("<I", len(reply)) + reply)
                    else:
                        return
            except (EOFError, OSError):
                return

    def run(self, limit, want):
        if self.wall_delay:
            time.sleep(self.wall_delay)
        end = self.cycles + limit
        moment = end
        for at, _ in self.schedule:
            if self.cycles < at <= end and self.held(at) >= want:
                moment = at
                break
        if self.held(self.cycles) >= want:
            moment = self.cycles
        data = b"".join(data for at, data in self.schedule if at <= moment)
        self.schedule = [(at, data) for at, data in self.schedule if at > moment]
        self.cycles = moment
        return b"R" + struct.pack("<QI", self.cycles, len(data)) + data

    def close(self):
        self.listener.close()
        self.folder.cleanup()


class SocketTransportTest(unittest.TestCase):
    def open(self, **options):
        bench = FakeBench(**options)
        self.addCleanup(bench.close)
        transport = SocketTransport(bench.path)
        self.addCleanup(transport.close)
        return bench, transport

    def test_bytes_and_cycles(self):
        bench, transport = self.open(schedule=[(120, b"\x90\x31\x51\x45\x53")])
        transport.send(b"\x10\x00\x00\x00\x00")
        self.assertEqual(transport.receive(5, 1_000), b"\x90\x31\x51\x45\x53")
        self.assertEqual(transport.cycles(), 120)
        self.assertEqual(bytes(bench.host_bytes), b"\x10\x00\x00\x00\x00")
        self.assertTrue(transport.allows_short_image)

    def test_extra_bytes_kept_for_the_next_receive(self):
        bench, transport = self.open(schedule=[(10, b"\x91\x91\x91"), (30, b"\x90\x01\x02\x03\x04")])
        self.assertEqual(transport.receive(1, 1_000), b"\x91")
        self.assertEqual(transport.receive(2, 1_000), b"\x91\x91")
        self.assertEqual(transport.receive(5, 1_000), b"\x90\x01\x02\x03\x04")

    def test_slow_simulation_is_no_timeout(self):
        bench, transport = self.open(schedule=[(400, b"\xA1")], wall_delay=1.0)
        started = time.monotonic()
        self.assertEqual(transport.receive(1, 1_000), b"\xA1")
        self.assertGreaterEqual(time.monotonic() - started, 1.0)

    def test_timeout_counts_bench_cycles(self):
        bench, transport = self.open(schedule=[(50, b"\xA0\x01"), (5_000, b"\x02")])
        with self.assertRaises(TransportTimeout) as caught:
            transport.receive(3, 1_000)
        self.assertEqual(caught.exception.received, b"\xA0\x01")
        self.assertGreaterEqual(caught.exception.waited_cycles, 1_000)
        self.assertGreaterEqual(bench.cycles, 1_000)
        self.assertLess(bench.cycles, 5_000)
        self.assertTrue(all(limit <= 1_000 for limit, _ in bench.waits), bench.waits)

    def test_busy_card(self):
        bench = FakeBench(busy=True)
        self.addCleanup(bench.close)
        with self.assertRaises(CardBusy):
            SocketTransport(bench.path).receive(1, 10)

    def test_write_into_a_full_buffer_times_out(self):
        bench, transport = self.open(room=1024)
        transport.send(bytes(1000))
        with self.assertRaises(TransportTimeout) as caught:
            transport.send(bytes(100))
        self.assertIn("76 of 100 bytes left", str(caught.exception))
        self.assertEqual(len(bench.host_bytes), 1024)
        self.assertEqual(bench.cycles, SocketTransport.WRITE_LIMIT_CYCLES)

    def test_purge(self):
        bench, transport = self.open(start_cycles=77)
        transport.purge()
        self.assertEqual(transport.cycles(), 77)

    def test_usb_refuses_short_image(self):
        self.assertIs(UsbTransport.allows_short_image, False)

    def test_control(self):
        bench, transport = self.open()
        self.assertEqual(transport.control("finish"), "done finish")
        self.assertEqual(bench.controls, ["finish"])


if __name__ == "__main__":
    unittest.main()
