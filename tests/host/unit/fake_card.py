import time
from collections import deque

from common import words_to_bytes
from serenje import transport

REG_ID = 0x0000
REG_VERSION = 0x0004
REG_MEM_STATUS = 0x0040
ID_VALUE = 0x5345_5131
MEM_WORDS = 1 << 24
REGISTER_BUS_LIMIT = 4096


def timeout_error(waited, received):
    # built without its constructor, whose arguments the interface leaves open
    error = transport.TransportTimeout.__new__(transport.TransportTimeout)
    Exception.__init__(error, "no response within %d bridge cycles" % waited)
    error.waited_cycles = waited
    error.received = bytes(received)
    return error


class Request:
    def __init__(self, index, kind, raw, address, value=None, count=None, words=None):
        self.index = index
        self.kind = kind
        self.raw = raw
        self.address = address
        self.value = value
        self.count = count
        self.words = words

    def __repr__(self):
        return "Request(%d, %s, %#x, count=%s)" % (self.index, self.kind, self.address, self.count)


class FakeCard(transport.Transport):
    # bridge cycles pass only while the host waits in receive(), as with the simulated card
    clock_hz = 60_000_000
    allows_short_image = False

    def __init__(self, register_latency=12, memory_latency=37):
        self.now = 0
        self.register_latency = register_latency
        self.memory_latency = memory_latency
        self.pending = bytearray()
        self.arrivals = deque()
        self.input_time = 0
        self.start_time = 0
        self.output_time = 0
        self.outbox = deque()
        self.requests = []
        self.answered = 0
        self.in_flight_most = 0
        self.registers = {REG_ID: ID_VALUE, REG_VERSION: 0x0002_0401, REG_MEM_STATUS: 0x0000_0301}
        self.memory = {}
        self.ready_at = 0
        self.cut_reads = {}
        self.late_tails = {}
        self.reset_after_reads = {}
        self.injected = {}
        self.stalled = set()
        self.delays = {}
        self.wall_delays = {}
        self.register_bus_down = False
        self.idle_polls = 0
        self.closed = False

    # transport interface

    def send(self, data):
        assert not self.closed, "send after close"
        moment = max(self.now, self.input_time)
        for byte in bytes(data):
            moment += 1
            self.pending.append(byte)
            self.arrivals.append(moment)
        self.input_time = moment
        self.parse()

    def receive(self, count, timeout_cycles):
        assert isinstance(timeout_cycles, int) and timeout_cycles >= 0, \
            "receive without a limit in bridge cycles: %r" % (timeout_cycles,)
        self.in_flight_most = max(self.in_flight_most, len(self.requests) - self.answered)
        deadline = self.now + timeout_cycles
        received = bytearray()
        while len(received) < count:
            if not self.outbox or self.outbox[0][0] > deadline:
                if deadline == self.now and not received:
                    self.idle_polls += 1
                    assert self.idle_polls < 100_000, "the host polls without letting bridge cycles pass"
                self.now = deadline
                raise timeout_error(timeout_cycles, received)
            moment, byte, gate, last_of = self.outbox.popleft()
            if gate is not None:
                delay = gate - time.monotonic()
                if delay > 0:
                    time.sleep(delay)
            self.now = max(self.now, moment)
            received.append(byte)
            if last_of is not None:
                self.answered += 1
        self.idle_polls = 0
        return bytes(received)

    def cycles(self):
        return self.now

    def close(self):
        self.closed = True

    # card side

    def take(self, count):
        data = bytes(self.pending[:count])
        del self.pending[:count]
        for _ in range(count):
            arrival = self.arrivals.popleft()
        # packets run strictly in order, each after the response of the one before
        self.start_time = max(arrival, self.output_time + 1)
        return data

    def parse(self):
        while self.pending:
            command = self.pending[0]
            if command in (0x10, 0x11, 0x20):
                size = {0x10: 5, 0x11: 9, 0x20: 7}[command]
                if len(self.pending) < size:
                    return
                raw = self.take(size)
                address = int.from_bytes(raw[1:5], "little")
                if command == 0x10:
                    request = Request(len(self.requests), "REG_READ", raw, address)
                elif command == 0x11:
                    request = Request(len(self.requests), "REG_WRITE", raw, address,
                                      value=int.from_bytes(raw[5:9], "little"))
                else:
                    request = Request(len(self.requests), "MEM_READ", raw, address,
                                      count=int.from_bytes(raw[5:7], "little"))
            elif command == 0x21:
                if len(self.pending) < 7:
                    return
                count = int.from_bytes(self.pending[5:7], "little")
                if len(self.pending) < 7 + 4 * count:
                    return
                raw = self.take(7 + 4 * count)
                words = [int.from_bytes(raw[7 + 4 * i:11 + 4 * i], "little") for i in range(count)]
                request = Request(len(self.requests), "MEM_WRITE", raw, int.from_bytes(raw[1:5], "little"),
                                  count=count, words=words)
            else:
                request = Request(len(self.requests), "UNKNOWN", self.take(1), 0)
            self.requests.append(request)
            self.execute(request)

    def answer(self, request, data, latency, pause_at=None, pause=0):
        if request.index in self.stalled:
            self.output_time = float("inf")
            return
        start = max(self.start_time + latency + self.delays.get(request.index, 0), self.output_time + 1)
        gate = None
        if request.index in self.wall_delays:
            gate = time.monotonic() + self.wall_delays[request.index]
        for i, byte in enumerate(data):
            last = request.index if i == len(data) - 1 else None
            if i == pause_at:
                start += pause
            self.outbox.append((start + i, byte, gate if i == 0 else None, last))
        self.output_time = start + len(data) - 1

    def memory_ready(self):
        return self.start_time >= self.ready_at

    def execute(self, request):
        code = self.injected.pop(request.index, None)
        if code is not None:
            self.answer(request, bytes([0xEE, code]), self.register_latency)
            return
        kind = request.kind
        if kind == "UNKNOWN":
            self.answer(request, b"\xEE\x01", 1)
        elif kind in ("REG_READ", "REG_WRITE"):
            if request.address > 0xFFFF:
                self.answer(request, b"\xEE\x05", 1)
            elif self.register_bus_down:
                self.answer(request, b"\xEE\x03", REGISTER_BUS_LIMIT)
            elif kind == "REG_READ":
                value = self.register_value(request.address & 0xFFFC)
                self.answer(request, b"\x90" + value.to_bytes(4, "little"), self.register_latency)
            else:
                self.registers[request.address & 0xFFFC] = request.value
                self.answer(request, b"\x91", self.register_latency)
        elif kind == "MEM_READ":
            self.mem_read(request)
        else:
            self.mem_write(request)

    def register_value(self, address):
        if address == REG_MEM_STATUS:
            return self.registers[REG_MEM_STATUS] if self.memory_ready() else 0
        return self.registers.get(address, 0xDEAD_BEEF)

    def word_address(self, address, i):
        return ((address & 0x00FF_FFFF) + i) % MEM_WORDS

    def mem_read(self, request):
        count, address = request.count, request.address
        if not 1 <= count <= 1024:
            self.answer(request, b"\xEE\x02", 1)
            return
        # a read refused at its start gets the error alone, as the host interface answers it
        if not self.memory_ready():
            self.answer(request, b"\xEE\x04", self.memory_latency)
            return
        cut = self.cut_reads.pop(address, None)
        words = []
        for i in range(count):
            if cut is not None and i >= cut:
                words.append(0)
            else:
                words.append(self.memory.get(self.word_address(address, i), 0))
        data = b"\xA0" + words_to_bytes(words)
        pause_at = None
        if cut is not None:
            pause_at = len(data)
            data += b"\xEE\x04"
        self.answer(request, data, self.memory_latency, pause_at, self.late_tails.pop(address, 0))
        recovery = self.reset_after_reads.pop(address, None)
        if recovery is not None:
            self.ready_at = self.output_time + recovery

    def mem_write(self, request):
        count, address = request.count, request.address
        if not 1 <= count <= 1024:
            self.answer(request, b"\xEE\x02", 1)
            return
        if not self.memory_ready():
            self.answer(request, b"\xEE\x04", self.memory_latency)
            return
        for i, word in enumerate(request.words):
            self.memory[self.word_address(address, i)] = word
        self.answer(request, b"\xA1", self.memory_latency + count)

    # helpers for tests

    def kinds(self):
        return [(request.kind, request.address) for request in self.requests]
