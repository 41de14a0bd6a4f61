import functools
import os
import random
import struct
import time
from pathlib import Path

from common import build_folder
from fake_card import ID_VALUE, timeout_error
from serenje import ring, transport

COUNT_MASK = (1 << 22) - 1
LOG_BASE = 0x80_0000
BRIDGE_HZ = 60_000_000

REG_ID = 0x0000
REG_VERSION = 0x0004
REG_STATUS = 0x000C
REG_LOG_WRITTEN = 0x0018
REG_LOG_RING_SIZE = 0x001C
REG_LOG_CONTROL = 0x0020
REG_LOG_POINTER = 0x0024
REG_LOG_WRAPS = 0x0028
REG_LOG_DROPPED = 0x0034
REG_LOG_READ = 0x0038
REG_LOG_OVERRUN = 0x003C
REG_MEM_STATUS = 0x0040
REG_BOOT = 0x006C
PORT_LOG_DROPPED = 0x038

# share of each class in the generated log at minimum-size traffic, trace at 1 in 64
MIX = [(0, 9_000), (9, 300), (8, 300), (2, 100), (6, 100), (5, 50), (7, 50), (1, 30), (3, 20), (4, 20),
       (12, 10), (10, 10), (11, 5), (13, 5)]


def generated_records(count, seed=1):
    generator = random.Random(seed)
    classes = [code for code, share in MIX for _ in range(share)]
    stamp = 1_000
    parts = [struct.pack("<4I", 13 << 28, stamp, 3, 0)]
    for _ in range(count - 1):
        stamp += generator.randrange(1, 8)
        code = generator.choice(classes)
        port = generator.randrange(4)
        primary = 0 if code in (0, 8, 11, 13) else 1
        word0 = (code << 28 | port << 26 | primary << 25 | generator.randrange(2) << 24 |
                 generator.randrange(256) << 16 | generator.randrange(16) << 12 | generator.randrange(16) << 8 |
                 generator.randrange(16) << 4 | generator.randrange(16))
        parts.append(struct.pack("<4I", word0, stamp, generator.randrange(1 << 32), generator.randrange(1 << 32)))
    return b"".join(parts)


# a raw ring file of an end-to-end run, named by SERENJE_RECORDED_RING
def recorded_ring():
    path = os.environ.get("SERENJE_RECORDED_RING")
    return Path(path) if path else None


LOG_RATE = 22.2e6
SOURCE_RECORDS = 3 * (1 << 16) + 7


class WallClock:
    def seconds(self):
        return time.monotonic()

    def sleep(self, seconds):
        time.sleep(max(0.0, seconds))

    def move(self, count):
        pass

    def cycles(self):
        return int(self.seconds() * BRIDGE_HZ)

    def idle(self, cycles):
        self.sleep(cycles / BRIDGE_HZ)


class OwnClock(WallClock):
    # Time passes only for the bytes that the bridge moves, one a cycle, and for the loop's own waits, so a
    # verdict never depends on the speed or load of the machine.
    def __init__(self):
        self.now = 0.0

    def seconds(self):
        return self.now

    def sleep(self, seconds):
        self.now += max(0.0, seconds)

    def move(self, count):
        self.now += count / BRIDGE_HZ


class ReplayCard(transport.Transport):
    # record n of the log is record n mod R of an odd-length source, so a record read from the wrong lap
    # or slot never matches
    clock_hz = BRIDGE_HZ
    allows_short_image = False

    def __init__(self, source, total, bytes_per_second, ring_size, keep=False, clock=None):
        assert len(source) % 16 == 0 and ring_size >= 10
        self.clock = clock or WallClock()
        self.source = source + source
        self.period = len(source) // 16
        self.total = total
        self.rate = bytes_per_second / 16.0
        self.ring_size = ring_size
        self.slots = 1 << ring_size
        self.keep = keep
        self.pending = bytearray()
        self.outbox = bytearray()
        self.offset = 0
        self.card_read = 0
        self.overrun = 0
        self.written = 0
        self.wraps = 0
        self.mem_reads = 0
        self.size_register = ring_size
        self.cut_read = None
        self.recovery = 0.0
        self.ready_after = 0.0
        self.cuts = 0
        self.started = self.clock.seconds()

    def start(self):
        self.started = self.clock.seconds()
        self.written = 0

    def advance(self):
        written = min(self.total, int((self.clock.seconds() - self.started) * self.rate))
        if written > self.written:
            self.written = written
            excess = self.written - self.card_read - self.slots
            if excess > 0:
                self.card_read += excess
                self.overrun += excess

    def finished(self):
        self.advance()
        return self.written >= self.total

    def stream(self, first, count):
        start = (first % self.period) * 16
        if count <= self.period:
            return self.source[start:start + 16 * count]
        parts = []
        while count:
            run = min(count, self.period)
            parts.append(self.source[start:start + 16 * run])
            start = (start + 16 * run) % (16 * self.period)
            count -= run
        return b"".join(parts)

    # transport interface

    def send(self, data):
        self.clock.move(len(data))
        self.pending += data
        pending = self.pending
        position = 0
        while position < len(pending):
            command = pending[position]
            if command == 0x10 and len(pending) - position >= 5:
                (address,) = struct.unpack_from("<I", pending, position + 1)
                self.outbox += b"\x90" + struct.pack("<I", self.register(address))
                position += 5
            elif command == 0x11 and len(pending) - position >= 9:
                address, value = struct.unpack_from("<II", pending, position + 1)
                self.write_register(address, value)
                self.outbox += b"\x91"
                position += 9
            elif command == 0x20 and len(pending) - position >= 7:
                address, count = struct.unpack_from("<IH", pending, position + 1)
                self.outbox += self.mem_read(address & 0xFF_FFFF, count)
                position += 7
            elif command == 0x21 and len(pending) - position >= 7:
                (count,) = struct.unpack_from("<H", pending, position + 5)
                if len(pending) - position < 7 + 4 * count:
                    break
                self.outbox += b"\xA1" if self.memory_ready() else b"\xEE\x04"
                position += 7 + 4 * count
            elif command in (0x10, 0x11, 0x20, 0x21):
                break
            else:
                self.outbox += b"\xEE\x01"
                position += 1
        del pending[:position]

    def receive(self, count, timeout_cycles):
        if len(self.outbox) - self.offset < count:
            self.clock.sleep(timeout_cycles / BRIDGE_HZ)
            received = bytes(self.outbox[self.offset:])
            self.outbox.clear()
            self.offset = 0
            raise timeout_error(timeout_cycles, received)
        data = bytes(self.outbox[self.offset:self.offset + count])
        self.clock.move(count)
        self.offset += count
        if self.offset > 1 << 20:
            del self.outbox[:self.offset]
            self.offset = 0
        return data

    def cycles(self):
        return int((self.clock.seconds() - self.started) * BRIDGE_HZ)

    def idle(self, cycles):
        self.clock.sleep(cycles / BRIDGE_HZ)

    def close(self):
        pass

    # card side

    def register(self, address):
        address &= 0xFFFC
        self.advance()
        if address == REG_ID:
            return ID_VALUE
        if address == REG_VERSION:
            return 0x0002_0401
        if address == REG_BOOT:
            return 0
        if address == REG_STATUS:
            running = 0 if self.written >= self.total else 0xF0
            done = 0xF00 if self.written >= self.total else 0
            return 0xF | running | done | 0xF_0000 | 1 << 20
        if address == REG_LOG_WRITTEN:
            return self.written & COUNT_MASK
        if address == REG_LOG_READ:
            return self.card_read & COUNT_MASK
        if address == REG_LOG_OVERRUN:
            return self.overrun
        if address == REG_LOG_POINTER:
            self.wraps = self.written >> self.ring_size
            return self.written & (self.slots - 1)
        if address == REG_LOG_WRAPS:
            return self.wraps
        if address == REG_LOG_RING_SIZE:
            return self.size_register
        if address == REG_LOG_CONTROL:
            return 1 | (self.keep << 4)
        if address == REG_MEM_STATUS:
            return 0x0000_0301 if self.memory_ready() else 0
        if address == REG_LOG_DROPPED:
            return 0
        if address >= 0x1000 and address & 0xFFF == PORT_LOG_DROPPED:
            return 0
        return 0

    def write_register(self, address, value):
        address &= 0xFFFC
        if address == REG_LOG_READ:
            self.advance()
            behind = (self.written - value) & COUNT_MASK
            if behind <= self.slots and behind <= self.written:
                self.card_read = self.written - behind

    def memory_ready(self):
        return self.clock.seconds() >= self.ready_after

    # a memory reset cuts the chosen read after half its words and keeps the memory from being ready for a
    # while, and the ring keeps its records because no log write is voided here
    def mem_read(self, address, count):
        if not self.memory_ready():
            return b"\xEE\x04"
        data = self.memory(address, count)
        self.mem_reads += 1
        if self.mem_reads == self.cut_read:
            self.cuts += 1
            self.ready_after = self.clock.seconds() + self.recovery
            half = count // 2 * 4
            return b"\xA0" + data[:half] + bytes(len(data) - half) + b"\xEE\x04"
        return b"\xA0" + data

    def memory(self, address, count):
        self.advance()
        first_slot = (address - LOG_BASE) // 4
        assert address >= LOG_BASE and (address - LOG_BASE) % 4 == 0 and count % 4 == 0, \
            "ring read at %#x of %d words" % (address, count)
        records = count // 4
        pointer = self.written & (self.slots - 1)
        lap = self.written >> self.ring_size
        parts = []
        slot = first_slot % self.slots
        while records:
            if slot < pointer:
                run = min(records, pointer - slot)
                first = lap * self.slots + slot
            else:
                run = min(records, self.slots - slot)
                first = (lap - 1) * self.slots + slot
            if first < 0:
                parts.append(bytes(16 * run))
            else:
                parts.append(self.stream(first, run))
            records -= run
            slot = (slot + run) % self.slots
        return b"".join(parts)


@functools.lru_cache(maxsize=None)
def source():
    path = recorded_ring()
    if path:
        data = path.read_bytes()
        count = len(data) // 16
        count -= 1 - count % 2
        if count < 15:
            raise ValueError("%s holds %d records, too few to replay" % (path, count))
        return data[:16 * count], str(path)
    return generated_records(SOURCE_RECORDS), "generated"


# the reading loop's calls are not in the fixed interface, so they are kept to this one place
def follow(replay, path, ring_size):
    reader = ring.RingReader(replay, ring_size, str(path), mode="overwrite", clock=replay.clock)
    replay.start()
    reader.follow(replay.finished)
    reader.finish()
    reader.write_bookkeeping(str(path) + ".json")
    book = reader.bookkeeping()
    reader.close()
    return book


def mismatches(replay, path):
    found = 0
    with open(path, "rb") as raw:
        position = 0
        while True:
            chunk = raw.read(16 << 16)
            if not chunk:
                break
            if chunk != replay.stream(position, len(chunk) // 16):
                found += 1
            position += len(chunk) // 16
    return found


def replay_run(rate, seconds, ring_size, name, clock=None, **settings):
    data, _ = source()
    total = int(rate * seconds / 16)
    replay = ReplayCard(data, total, rate, ring_size, clock=clock)
    for key, value in settings.items():
        setattr(replay, key, value)
    path = build_folder() / ("%s.ring" % name)
    book = follow(replay, path, ring_size)
    return replay, path, book, total
