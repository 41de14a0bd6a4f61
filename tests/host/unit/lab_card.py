import struct
from collections import deque

from serenje import transport

COUNT_MASK = (1 << 22) - 1
LOG_BASE = 0x80_0000
MEM_WORDS = 1 << 24

# global registers
REG_ID = 0x0000
REG_VERSION = 0x0004
REG_CONTROL = 0x0008
REG_STATUS = 0x000C
REG_TIME_LOW = 0x0010
REG_TIME_HIGH = 0x0014
REG_LOG_WRITTEN = 0x0018
REG_LOG_RING_SIZE = 0x001C
REG_LOG_CONTROL = 0x0020
REG_LOG_POINTER = 0x0024
REG_LOG_WRAPS = 0x0028
REG_LOG_TRIGGER = 0x002C
REG_LOG_POST_COUNT = 0x0030
REG_LOG_DROPPED = 0x0034
REG_LOG_READ = 0x0038
REG_LOG_OVERRUN = 0x003C
REG_MEM_STATUS = 0x0040
REG_MEM_BYTES = 0x0044
REG_FLASH_CONTROL = 0x0060
REG_FLASH_DATA = 0x0064
REG_FLASH_STATUS = 0x0068
REG_BOOT = 0x006C

# port registers, at 0x1000 + 0x1000 p
PORT_CONTROL = 0x000
PORT_STATUS = 0x004
PORT_SCRIPT_BASE = 0x008
PORT_OUTSTANDING_LIMIT = 0x00C
PORT_TIMEOUT = 0x010
PORT_QUARANTINE = 0x014
PORT_SAMPLE_SHIFT = 0x018
PORT_TRIGGER_MASK = 0x01C
PORT_EPOCH = 0x020
PORT_ISSUED = 0x024
PORT_COMPLETED = 0x028
PORT_OUTSTANDING = 0x02C
PORT_CRC_ERRORS = 0x030
PORT_RETRAINS = 0x034
PORT_LOG_DROPPED = 0x038
PORT_FRAMES = 0x03C
PORT_SCRIPT_POINTER = 0x040
PORT_HISTOGRAM_CONTROL = 0x044
PORT_HISTOGRAM_OFFSET = 0x048
PORT_ERROR_COUNT = 0x100
PORT_STATISTICS_LOST = 0x140
PORT_LATENCY = 0x400
PORT_HISTOGRAM = 0x800

ID_VALUE = 0x5345_5131
VERSION_UPGRADE = 0x0002_0201
VERSION_RELEASE_1_0 = 0x0001_0000

TRACE = 0
MARK = 13
ERROR_CLASSES = (9, 6, 2, 5, 8)

REGISTER_LATENCY = 12
MEMORY_LATENCY = 37
REGISTER_BUS_LIMIT = 4096


def port_address(port, offset):
    return 0x1000 + 0x1000 * port + offset


class Port:
    def __init__(self, number):
        self.number = number
        self.enabled = False
        self.trace = False
        self.enabled_at = None
        self.link_delay = 2_000
        self.running = False
        self.done = False
        self.started_at = None
        self.stop_at = None
        self.stop_delay = 300
        self.never_stops = False
        self.events = 0
        self.interval = 40
        self.made = 0
        self.candidates = 0
        self.fifo_full_every = None
        self.settings = {PORT_SCRIPT_BASE: 0, PORT_OUTSTANDING_LIMIT: 128, PORT_TIMEOUT: 1_500,
                         PORT_QUARANTINE: 3_000, PORT_SAMPLE_SHIFT: 6, PORT_TRIGGER_MASK: 0}
        self.class_counts = [0] * 16
        self.log_dropped = 0
        self.starts = 0
        self.stops = 0

    def link_up(self, moment):
        return self.enabled and self.link_delay is not None and moment >= self.enabled_at + self.link_delay

    def next_event(self):
        if not self.running or self.made >= self.events:
            return None
        moment = self.started_at + (self.made + 1) * self.interval
        if self.stop_at is not None and moment > self.stop_at:
            return None
        return moment

    def settle(self, moment):
        if not self.running or self.never_stops:
            return
        if self.stop_at is not None and moment >= self.stop_at + self.stop_delay:
            self.running = False
        elif self.made >= self.events and self.stop_at is None:
            end = self.started_at + self.events * self.interval + self.stop_delay
            if moment >= end:
                self.running = False
                self.done = True


class SpiFlash:
    # 128 Mb NOR part: program only clears bits, erase sets them
    size = 1 << 24

    def __init__(self, program_cycles=600, sector_cycles=6_000, block_cycles=30_000):
        self.data = bytearray(b"\xff" * self.size)
        self.program_cycles = program_cycles
        self.sector_cycles = sector_cycles
        self.block_cycles = block_cycles
        self.busy_until = 0
        self.write_enable = False
        self.stuck = {}
        self.erases = []
        self.programs = []
        self.cut_after_programs = None
        self.command = bytearray()
        self.commands = []

    def read_byte(self, address):
        address %= self.size
        mask, forced = self.stuck.get(address, (0, 0))
        return self.data[address] & ~mask | forced

    def select(self):
        self.command = bytearray()

    def shift(self, byte, moment):
        self.command.append(byte)
        opcode = self.command[0]
        position = len(self.command) - 1
        if opcode == 0x05:
            busy = moment < self.busy_until
            return busy | self.write_enable << 1
        if opcode == 0x9F and position >= 1:
            return (0xEF, 0x40, 0x18)[(position - 1) % 3]
        if opcode == 0x03 and position >= 4 and moment >= self.busy_until:
            address = int.from_bytes(self.command[1:4], "big") + position - 4
            return self.read_byte(address)
        return 0xFF

    def deselect(self, moment):
        command, self.command = bytes(self.command), bytearray()
        if not command or moment < self.busy_until:
            return
        opcode = command[0]
        if len(command) >= 4:
            self.commands.append((opcode, int.from_bytes(command[1:4], "big")))
        if opcode == 0x06 and len(command) == 1:
            self.write_enable = True
        elif opcode == 0x04 and len(command) == 1:
            self.write_enable = False
        elif opcode in (0x20, 0xD8) and len(command) == 4 and self.write_enable:
            size = 4096 if opcode == 0x20 else 65536
            first = int.from_bytes(command[1:4], "big") & ~(size - 1)
            self.data[first:first + size] = b"\xff" * size
            self.erases.append((first, size))
            self.busy_until = moment + (self.sector_cycles if opcode == 0x20 else self.block_cycles)
            self.write_enable = False
        elif opcode == 0x02 and len(command) >= 5 and self.write_enable:
            address = int.from_bytes(command[1:4], "big")
            page = address & ~0xFF
            payload = command[4:][-256:]
            if self.cut_after_programs is not None and len(self.programs) >= self.cut_after_programs:
                payload = payload[:len(payload) // 2]
            for i, byte in enumerate(payload):
                target = page + ((address + i) & 0xFF)
                self.data[target] &= byte
            self.programs.append(address)
            self.busy_until = moment + self.program_cycles
            self.write_enable = False

    def sectors_erased(self, first, last):
        return [address for address, size in self.erases if first <= address < last]


class FlashEngine:
    slot = (0x50_0000, 0x90_0000)
    pointer_block = (0x00_0000, 0x01_0000)
    free_opcodes = (0x03, 0x05, 0x06, 0x04, 0x9F, 0xAB)
    guarded_opcodes = (0x02, 0x20, 0xD8)
    byte_cycles = 15

    def __init__(self, device, card):
        self.device = device
        self.card = card
        self.transmit = deque()
        self.receive = deque()
        self.later = []
        self.control = 0
        self.selected = False
        self.refused = False
        self.shifted = bytearray()
        self.busy_until = 0
        self.unlock_on_release = False
        self.refusals = []

    def settle(self, moment):
        if self.later and moment >= self.busy_until:
            for byte in self.later:
                if len(self.receive) < 256:
                    self.receive.append(byte)
            self.later = []

    def status(self, moment):
        self.settle(moment)
        busy = moment < self.busy_until
        return busy | self.refused << 1 | len(self.transmit) << 4 | len(self.receive) << 16

    def write_control(self, value, moment):
        self.settle(moment)
        select = bool(value & 1)
        if self.selected and not select:
            self.device.deselect(moment)
            if self.card.break_after_programs is not None and len(self.device.programs) >= self.card.break_after_programs:
                self.card.broken = True
            if self.unlock_on_release:
                self.card.boot &= ~2
                self.unlock_on_release = False
            self.refused = False
        if select and not self.selected:
            self.device.select()
            self.shifted = bytearray()
        self.selected = select
        self.control = value & 0x00FF_0005
        if value & 2 and select and moment >= self.busy_until:
            count = (value >> 16 & 0xFF) + 1
            capture = bool(value & 4)
            for _ in range(count):
                byte = self.transmit.popleft() if self.transmit else 0xFF
                if self.refused:
                    continue
                self.shifted.append(byte)
                if not self.allowed():
                    self.refused = True
                    self.refusals.append(bytes(self.shifted))
                    self.device.command = bytearray()
                    continue
                received = self.device.shift(byte, moment)
                if capture:
                    self.later.append(received)
            self.busy_until = moment + count * self.byte_cycles

    def allowed(self):
        opcode = self.shifted[0]
        if opcode in self.free_opcodes:
            return True
        if opcode not in self.guarded_opcodes:
            return False
        if len(self.shifted) < 4:
            return True
        address = int.from_bytes(self.shifted[1:4], "big")
        if self.slot[0] <= address < self.slot[1]:
            return True
        if self.pointer_block[0] <= address < self.pointer_block[1] and self.card.boot & 2:
            self.unlock_on_release = True
            return True
        return False

    def write_data(self, value, moment):
        self.settle(moment)
        if len(self.transmit) < 256:
            self.transmit.append(value & 0xFF)

    def read_data(self, moment):
        self.settle(moment)
        return self.receive.popleft() if self.receive else 0


class LabCard(transport.Transport):
    # bridge cycles pass only while the host waits or idles, so every verdict follows from the bytes sent
    clock_hz = 60_000_000

    def __init__(self, version=VERSION_UPGRADE, boot=0, flash=None):
        self.now = 0
        self.input_time = 0
        self.output_time = 0
        self.pending = bytearray()
        self.outbox = deque()
        self.trace_log = []
        self.closed = False
        self.broken = False
        self.break_after_programs = None

        self.version = version
        self.boot = boot
        self.registers = {}
        self.control_writes = []
        self.memory = {}
        self.memory_ready_at = 0
        self.memory_reset_cycles = 12_000
        self.register_bus_down = False
        self.cut_reads = {}
        self.lost_writes = set()
        self.silent = False

        self.ports = [Port(p) for p in range(4)]
        self.statistics = {}
        self.latency_latch = [0] * 4
        self.histogram_control = [0x0002_0001] * 4
        self.histogram_offset = [0] * 4
        self.bins = [[(p << 20) + 3 * b + 1 for b in range(512)] for p in range(4)]

        self.ring_size_register = 21
        self.ring_bits = 21
        self.log_control = 1
        self.post_count = 0x10_0000
        self.written = 0
        self.host_read = 0
        self.overrun = 0
        self.wraps_latched = 0
        self.log_dropped = 0
        self.history = []
        self.history_first = 0
        self.clears = []
        self.voided_every = None
        self.offered = 0

        self.flash = flash or SpiFlash()
        self.engine = FlashEngine(self.flash, self)

    # transport interface

    def send(self, data):
        if self.closed:
            raise transport.TransportError("send after close")
        if self.broken:
            raise transport.TransportError("bridge lost")
        moment = max(self.now, self.input_time)
        self.pending += data
        self.input_time = moment + len(data)
        self.parse()

    def receive(self, count, timeout_cycles):
        if self.broken:
            raise transport.TransportError("bridge lost")
        assert isinstance(timeout_cycles, int) and timeout_cycles >= 0
        deadline = self.now + timeout_cycles
        received = bytearray()
        while len(received) < count:
            if not self.outbox:
                self.now = deadline
                raise transport.TransportTimeout("no response within %d bridge cycles" % timeout_cycles,
                                                 timeout_cycles, bytes(received))
            start, data = self.outbox[0]
            take = min(count - len(received), len(data))
            if start + take - 1 > deadline:
                take = max(0, deadline - start + 1)
                received += data[:take]
                self.outbox[0] = (start + take, data[take:])
                self.now = deadline
                raise transport.TransportTimeout("no response within %d bridge cycles" % timeout_cycles,
                                                 timeout_cycles, bytes(received))
            received += data[:take]
            self.now = max(self.now, start + take - 1)
            if take == len(data):
                self.outbox.popleft()
            else:
                self.outbox[0] = (start + take, data[take:])
        return bytes(received)

    def cycles(self):
        return self.now

    def idle(self, cycles):
        self.now += max(0, int(cycles))

    def close(self):
        self.closed = True

    # packets

    def parse(self):
        pending = self.pending
        position = 0
        while position < len(pending):
            command = pending[position]
            left = len(pending) - position
            if command == 0x10:
                if left < 5:
                    break
                (address,) = struct.unpack_from("<I", pending, position + 1)
                self.register_packet(address, None)
                position += 5
            elif command == 0x11:
                if left < 9:
                    break
                address, value = struct.unpack_from("<II", pending, position + 1)
                self.register_packet(address, value)
                position += 9
            elif command == 0x20:
                if left < 7:
                    break
                address, count = struct.unpack_from("<IH", pending, position + 1)
                self.mem_read(address, count)
                position += 7
            elif command == 0x21:
                if left < 7:
                    break
                address, count = struct.unpack_from("<IH", pending, position + 1)
                if left < 7 + 4 * count:
                    break
                words = struct.unpack_from("<%dI" % count, pending, position + 7)
                self.mem_write(address, list(words))
                position += 7 + 4 * count
            else:
                self.trace_log.append((self.start(), "UNKNOWN", command, None))
                self.answer(b"\xEE\x01", 1)
                position += 1
        del pending[:position]

    def start(self):
        return max(self.input_time, self.output_time + 1)

    def answer(self, data, latency):
        if self.silent:
            return
        first = self.start() + latency
        self.outbox.append((first, bytes(data)))
        self.output_time = first + len(data) - 1

    def register_packet(self, address, value):
        moment = self.start()
        kind = "REG_READ" if value is None else "REG_WRITE"
        self.trace_log.append((moment, kind, address, value))
        if address > 0xFFFF:
            self.answer(b"\xEE\x05", 1)
            return
        if self.register_bus_down:
            self.answer(b"\xEE\x03", REGISTER_BUS_LIMIT)
            return
        self.advance(moment)
        address &= 0xFFFC
        if value is None:
            self.answer(b"\x90" + struct.pack("<I", self.read_register(address, moment) & 0xFFFF_FFFF),
                        REGISTER_LATENCY)
        else:
            self.write_register(address, value, moment)
            self.answer(b"\x91", REGISTER_LATENCY)

    def memory_ready(self, moment):
        return moment >= self.memory_ready_at

    def mem_read(self, address, count):
        moment = self.start()
        self.trace_log.append((moment, "MEM_READ", address, count))
        if not 1 <= count <= 1024:
            self.answer(b"\xEE\x02", 1)
            return
        if not self.memory_ready(moment):
            self.answer(b"\xEE\x04", MEMORY_LATENCY)
            return
        self.advance(moment)
        base = address & 0xFF_FFFF
        words = [self.memory.get((base + i) % MEM_WORDS, 0) for i in range(count)]
        cut = self.cut_reads.pop(base, None)
        if cut is None:
            self.answer(b"\xA0" + struct.pack("<%dI" % count, *words), MEMORY_LATENCY)
            return

        # a memory reset during the read zeroes the words after it, and its error code can trail them
        kept, tail_cycles = cut
        words[kept:] = [0] * (count - kept)
        self.answer(b"\xA0" + struct.pack("<%dI" % count, *words), MEMORY_LATENCY)
        self.answer(b"\xEE\x04", tail_cycles)
        self.memory_ready_at = self.output_time + self.memory_reset_cycles

    def mem_write(self, address, words):
        moment = self.start()
        self.trace_log.append((moment, "MEM_WRITE", address, len(words)))
        if not 1 <= len(words) <= 1024:
            self.answer(b"\xEE\x02", 1)
            return
        if not self.memory_ready(moment):
            self.answer(b"\xEE\x04", MEMORY_LATENCY)
            return
        base = address & 0xFF_FFFF
        for i, word in enumerate(words):
            if (base + i) % MEM_WORDS not in self.lost_writes:
                self.memory[(base + i) % MEM_WORDS] = word
        self.answer(b"\xA1", MEMORY_LATENCY + len(words))

    # registers

    def read_register(self, address, moment):
        if address >= 0x1000:
            port = (address >> 12) - 1
            if port > 3:
                return 0xDEAD_BEEF
            return self.read_port(self.ports[port], address & 0xFFF, moment)
        ports = self.ports
        if address == REG_ID:
            return ID_VALUE
        if address == REG_VERSION:
            return self.version
        if address == REG_CONTROL:
            return 0
        if address == REG_STATUS:
            value = 0
            for port in ports:
                bit = 1 << port.number
                value |= bit * port.link_up(moment) | (bit << 4) * port.running | (bit << 8) * port.done
                value |= bit << 16
            return value | self.memory_ready(moment) << 20
        if address == REG_TIME_LOW:
            return moment * 5 // 4
        if address == REG_TIME_HIGH:
            return 0
        if address == REG_LOG_WRITTEN:
            return self.written & COUNT_MASK
        if address == REG_LOG_RING_SIZE:
            return self.ring_size_register
        if address == REG_LOG_CONTROL:
            return self.log_control
        if address == REG_LOG_POINTER:
            self.wraps_latched = self.written >> self.ring_bits
            return self.written & ((1 << self.ring_bits) - 1)
        if address == REG_LOG_WRAPS:
            return self.wraps_latched
        if address == REG_LOG_TRIGGER:
            return self.log_control >> 1 & 1
        if address == REG_LOG_POST_COUNT:
            return self.post_count
        if address == REG_LOG_DROPPED:
            return self.log_dropped
        if address == REG_LOG_READ:
            return self.host_read & COUNT_MASK
        if address == REG_LOG_OVERRUN:
            return self.overrun
        if address == REG_MEM_STATUS:
            return 0x0000_0301 if self.memory_ready(moment) else 0
        if REG_MEM_BYTES <= address < REG_MEM_BYTES + 24:
            return 0
        if address == REG_FLASH_CONTROL:
            return self.engine.control | (moment < self.engine.busy_until) << 1
        if address == REG_FLASH_DATA:
            return self.engine.read_data(moment)
        if address == REG_FLASH_STATUS:
            return self.engine.status(moment)
        if address == REG_BOOT:
            return self.boot
        return 0xDEAD_BEEF

    def read_port(self, port, offset, moment):
        upgrade = bool(self.version & 1)
        if offset == PORT_CONTROL:
            return port.enabled | port.trace << 4
        if offset == PORT_STATUS:
            return (port.link_up(moment) | port.running << 1 | port.done << 2 | 1 << 4
                    | (7 if port.link_up(moment) else 0) << 5)
        if offset in port.settings:
            return port.settings[offset]
        if offset == PORT_HISTOGRAM_CONTROL and upgrade:
            return self.histogram_control[port.number] & 0x000F_0F1F
        if offset == PORT_HISTOGRAM_OFFSET and upgrade:
            return self.histogram_offset[port.number]
        if PORT_ERROR_COUNT <= offset < PORT_ERROR_COUNT + 64:
            return port.class_counts[(offset - PORT_ERROR_COUNT) // 4] if offset < PORT_ERROR_COUNT + 52 else 0
        if offset == PORT_LOG_DROPPED:
            return port.log_dropped
        if offset in (PORT_EPOCH, PORT_ISSUED, PORT_COMPLETED, PORT_OUTSTANDING, PORT_CRC_ERRORS,
                      PORT_RETRAINS, PORT_FRAMES, PORT_SCRIPT_POINTER, PORT_STATISTICS_LOST):
            return self.statistics.get((port.number, offset), 0)
        if PORT_STATISTICS_LOST < offset < PORT_LATENCY:
            return 0
        if PORT_LATENCY <= offset < PORT_HISTOGRAM:
            set_index, word = (offset - PORT_LATENCY) // 32, (offset - PORT_LATENCY) % 32 // 4
            low, high = self.latency_sum(port.number, set_index)
            if word == 2:
                self.latency_latch[port.number] = high
                return low
            if word == 3:
                return self.latency_latch[port.number]
            return {0: self.latency_min(port.number, set_index), 1: 500 + set_index,
                    4: 10 + set_index}.get(word, 0)
        if PORT_HISTOGRAM <= offset < 0x1000:
            if not upgrade:
                return 0xDEAD_BEEF
            index = (offset - PORT_HISTOGRAM) // 4
            value = self.bins[port.number][index]
            if self.histogram_control[port.number] & 2:
                self.bins[port.number][index] = 0
            return value
        return 0xDEAD_BEEF

    def latency_sum(self, port, set_index):
        return (port << 24) + 1000 * set_index + 7, (port << 8) + set_index + 1

    def latency_min(self, port, set_index):
        # id 15 of port 3 has counted nothing
        return 0xFFFF_FFFF if (port, set_index) == (3, 31) else 100 + set_index

    def write_register(self, address, value, moment):
        if address >= 0x1000:
            port = (address >> 12) - 1
            if port <= 3:
                self.write_port(self.ports[port], address & 0xFFF, value, moment)
            return
        if address == REG_CONTROL:
            self.control_writes.append((moment, value))
            if value & 1:
                self.core_reset(moment)
            if value & 2:
                self.memory_ready_at = moment + self.memory_reset_cycles
            if value & 4:
                self.statistics_clear()
        elif address == REG_LOG_RING_SIZE:
            self.ring_size_register = min(21, max(10, value & 0x1F))
        elif address == REG_LOG_CONTROL:
            joint = bool(value & 0x20) and bool(self.version & 1)
            self.log_control = value & (0x13 | (0x20 if self.version & 1 else 0))
            if value & 4:
                self.log_clear(moment, joint)
        elif address == REG_LOG_POST_COUNT:
            self.post_count = value & 0x1F_FFFF
        elif address == REG_LOG_READ:
            behind = (self.written - value) & COUNT_MASK
            if behind <= (1 << self.ring_bits) and behind <= self.written:
                self.host_read = self.written - behind
        elif address == REG_FLASH_CONTROL:
            self.engine.write_control(value, moment)
        elif address == REG_FLASH_DATA:
            self.engine.write_data(value, moment)
        elif address == REG_BOOT:
            self.boot = self.boot & 1 | value & 2

    def write_port(self, port, offset, value, moment):
        idle = not port.running
        if offset == PORT_CONTROL:
            if value & 1 and not port.enabled:
                port.enabled_at = moment
            port.enabled = bool(value & 1)
            port.trace = bool(value & 0x10)
            if value & 2 and not port.running and port.link_up(moment):
                port.running, port.done = True, False
                port.started_at, port.stop_at = moment, None
                port.made = 0
                port.candidates = 0
                port.starts += 1
            if value & 4 and port.running and port.stop_at is None:
                port.stop_at = moment
                port.stops += 1
        elif offset in (PORT_SCRIPT_BASE, PORT_OUTSTANDING_LIMIT, PORT_TIMEOUT, PORT_QUARANTINE):
            if not idle:
                return
            if offset == PORT_SCRIPT_BASE:
                value &= 0xFF_FFF8
            elif offset == PORT_OUTSTANDING_LIMIT:
                value = min(160, max(1, value & 0x1FF))
            else:
                value = max(1, value & 0x7FFF_FFFF)
            port.settings[offset] = value
        elif offset == PORT_SAMPLE_SHIFT:
            port.settings[offset] = value & 0x1F
        elif offset == PORT_TRIGGER_MASK:
            port.settings[offset] = value & 0xFFFF
        elif offset == PORT_HISTOGRAM_CONTROL and self.version & 1:
            if value & 1 << 31:
                self.bins[port.number] = [0] * 512
            self.histogram_control[port.number] = value & 0x7FFF_FFFF
        elif offset == PORT_HISTOGRAM_OFFSET and self.version & 1:
            self.histogram_offset[port.number] = value

    def core_reset(self, moment):
        self.ring_size_register = 21
        self.log_control = 1
        for port in self.ports:
            port.running = False
            port.enabled = False
            port.class_counts = [0] * 16
            port.log_dropped = 0
        self.put(MARK, 0, moment, detail=1)

    def statistics_clear(self):
        for port in self.ports:
            port.class_counts = [0] * 16
            port.log_dropped = 0

    # log ring

    def log_clear(self, moment, joint):
        self.clears.append((moment, joint, self.ring_size_register, self.log_control))
        self.ring_bits = self.ring_size_register
        self.written = 0
        self.host_read = 0
        self.overrun = 0
        self.log_dropped = 0
        self.wraps_latched = 0
        self.history = []
        if joint:
            self.statistics_clear()
        self.put(MARK, 0, moment, detail=3)

    def record(self, code, port, moment, detail):
        serial = len(self.history)
        word0 = code << 28 | port << 26 | (code != TRACE and code != MARK) << 25 | (serial & 0xFF) << 16
        return (word0, moment & 0xFFFF_FFFF, detail, (serial * 0x9E37_79B9 + code) & 0xFFFF_FFFF)

    def put(self, code, port, moment, detail=0):
        if not self.log_control & 1:
            self.ports[port].log_dropped += code != MARK
            return
        self.offered += 1
        if self.voided_every and self.offered % self.voided_every == 0:
            self.log_dropped += 1
            return
        slots = 1 << self.ring_bits
        unread = self.written - self.host_read
        if self.log_control & 0x10:
            free = slots - unread
            if free == 0 or (code == TRACE and free <= slots >> 5):
                self.overrun += 1
                return
        elif unread >= slots:
            self.host_read += 1
            self.overrun += 1
        words = self.record(code, port, moment, detail)
        slot = self.written % slots
        for i, word in enumerate(words):
            self.memory[LOG_BASE + 4 * slot + i] = word
        self.history.append(words)
        self.written += 1

    def advance(self, moment):
        while True:
            due = [(port.next_event(), port.number) for port in self.ports]
            due = [item for item in due if item[0] is not None and item[0] <= moment]
            if not due:
                break
            when, number = min(due)
            port = self.ports[number]
            self.make_event(port, when)
        for port in self.ports:
            port.settle(moment)

    def make_event(self, port, moment):
        index = port.made
        port.made += 1
        if port.fifo_full_every and index % port.fifo_full_every == port.fifo_full_every - 1:
            port.class_counts[TRACE if index % 5 != 4 else ERROR_CLASSES[index // 5 % len(ERROR_CLASSES)]] += 1
            port.log_dropped += 1
            return
        if index % 5 == 4:
            code = ERROR_CLASSES[index // 5 % len(ERROR_CLASSES)]
            port.class_counts[code] += 1
            self.put(code, port.number, moment, detail=index)
            return
        candidate = port.candidates
        port.candidates += 1
        port.class_counts[TRACE] += 1
        shift = port.settings[PORT_SAMPLE_SHIFT]
        if port.trace and shift != 31 and candidate % (1 << shift) == 0:
            self.put(TRACE, port.number, moment, detail=index)

    # helpers for tests

    def writes_to(self, address):
        return [value for _, kind, where, value in self.trace_log if kind == "REG_WRITE" and where == address]

    def first(self, kind, address, predicate=lambda value: True):
        for position, (_, entry_kind, where, value) in enumerate(self.trace_log):
            if entry_kind == kind and where == address and predicate(value):
                return position
        return None

    def record_bytes(self, number):
        return struct.pack("<4I", *self.history[number])


# the USB transport's own class with this card behind it, since no board is attached
class UsbLabCard(LabCard, transport.UsbTransport):
    pass


# the command line against a card of this module in place of the socket or USB device
def serenje(card, *arguments):
    import contextlib
    import io
    from unittest import mock

    from serenje import cli

    # each call is a session of its own, as one client after another on the socket
    if card is not None:
        card.closed = False
    output, errors = io.StringIO(), io.StringIO()
    with mock.patch.object(cli, "open_transport", lambda *given, **named: card), \
            contextlib.redirect_stdout(output), contextlib.redirect_stderr(errors):
        try:
            status = cli.main(["--socket", "lab"] + [str(argument) for argument in arguments])
        except SystemExit as leaving:
            status = leaving.code
    return status, output.getvalue(), errors.getvalue()
