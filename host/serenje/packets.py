import struct
import sys
from array import array
from dataclasses import dataclass, field

from . import registers
from .transport import Transport, TransportError, TransportTimeout

ERROR_CAUSES = {
    0x01: "unknown command byte",
    0x02: "count of 0 or above 1,024",
    0x03: "the register bus did not answer within 4,096 bridge cycles",
    0x04: "the SDRAM was not ready, or a memory reset came during the packet",
    0x05: "register address above 0xFFFF",
}

MAX_WORDS = 1024
REGISTER_BUS_CYCLES = 4096
# the host DMA can wait out the controller's 200 us restart after a memory reset before it answers
MEMORY_RESTART_CYCLES = 16384
MARGIN_CYCLES = 256
WINDOW_PACKETS = 8
WINDOW_RESPONSE_BYTES = 2 * (1 + 4 * MAX_WORDS) + 64


@dataclass
class RegRead:
    address: int


@dataclass
class RegWrite:
    address: int
    value: int


@dataclass
class MemRead:
    address: int
    count: int
    raw: bool = field(default=False, compare=False, repr=False)


@dataclass
class MemWrite:
    address: int
    words: list


@dataclass
class RawCommand:
    byte: int


def describe(packet):
    if isinstance(packet, RegRead):
        return f"REG_READ 0x{packet.address:04X}"
    if isinstance(packet, RegWrite):
        return f"REG_WRITE 0x{packet.address:04X} 0x{packet.value & 0xFFFFFFFF:08X}"
    if isinstance(packet, MemRead):
        return f"MEM_READ 0x{packet.address:06X} count {packet.count}"
    if isinstance(packet, MemWrite):
        return f"MEM_WRITE 0x{packet.address:06X} count {len(packet.words)}"
    if isinstance(packet, RawCommand):
        return f"command byte 0x{packet.byte & 0xFF:02X}"
    return "no packet"


class CardError(Exception):
    def __init__(self, code, packet=None, words=None, before=None):
        self.code = code
        self.cause = ERROR_CAUSES.get(code, "an error code the interface does not define")
        self.packet = packet
        self.words = words
        self.before = before
        if before is not None:
            text = f"card error 0x{code:02X} ({self.cause}) on a byte that no packet sent, ahead of {describe(before)}"
        else:
            text = f"card error 0x{code:02X} ({self.cause}) on {describe(packet)}"
        super().__init__(text)


def words_to_bytes(words):
    data = array("I", [word & 0xFFFFFFFF for word in words])
    if sys.byteorder == "big":
        data.byteswap()
    return data.tobytes()


def bytes_to_words(data):
    words = array("I")
    words.frombytes(data)
    if sys.byteorder == "big":
        words.byteswap()
    return words.tolist()


def encode(packet):
    if isinstance(packet, RegRead):
        return struct.pack("<BI", registers.HOST_REG_READ, packet.address & 0xFFFFFFFF)
    if isinstance(packet, RegWrite):
        return struct.pack("<BII", registers.HOST_REG_WRITE, packet.address & 0xFFFFFFFF, packet.value & 0xFFFFFFFF)
    if isinstance(packet, MemRead):
        return struct.pack("<BIH", registers.HOST_MEM_READ, packet.address & 0xFFFFFFFF, packet.count)
    if isinstance(packet, MemWrite):
        return (struct.pack("<BIH", registers.HOST_MEM_WRITE, packet.address & 0xFFFFFFFF, len(packet.words))
                + words_to_bytes(packet.words))
    if isinstance(packet, RawCommand):
        if not 0 <= packet.byte <= 0xFF or packet.byte in COMMAND_BYTES:
            raise ValueError(f"0x{packet.byte:X} is not a byte outside the four commands")
        return bytes([packet.byte])
    raise TypeError(f"not a host packet: {packet!r}")


REG_READ, REG_WRITE, MEM_READ, MEM_WRITE, RAW = range(5)
KINDS = {RegRead: REG_READ, RegWrite: REG_WRITE, MemRead: MEM_READ, MemWrite: MEM_WRITE, RawCommand: RAW}
COMMAND_BYTES = (registers.HOST_REG_READ, registers.HOST_REG_WRITE, registers.HOST_MEM_READ, registers.HOST_MEM_WRITE)
RESPONSE_CODES = [command | registers.HOST_RESPONSE for command in COMMAND_BYTES] + [registers.HOST_ERROR]


def response_length(packet):
    if isinstance(packet, RegRead):
        return 5
    if isinstance(packet, MemRead):
        return 1 + 4 * packet.count
    if isinstance(packet, RawCommand):
        return 2
    return 1


def limit_cycles(packet, request_bytes):
    # cycles from the end of the previous response to the end of this one; the card runs one packet at a time
    if isinstance(packet, (RegRead, RegWrite, RawCommand)):
        return request_bytes + REGISTER_BUS_CYCLES + response_length(packet) + MARGIN_CYCLES
    return 2 * (request_bytes + response_length(packet)) + MEMORY_RESTART_CYCLES + MARGIN_CYCLES


class Card:
    def __init__(self, transport, timeout_cycles=None):
        self.transport = transport
        self.timeout_cycles = timeout_cycles
        self.sent = []
        self.unassigned = []
        self.pushed = bytearray()
        self.trailer_cycles = getattr(transport, "trailer_cycles", Transport.trailer_cycles)

    def idle(self, cycles):
        # a transport without idle is polled at once, which costs time but loses nothing
        idle = getattr(self.transport, "idle", None)
        if idle:
            idle(cycles)

    def _limit(self, packet, request_bytes):
        return self.timeout_cycles if self.timeout_cycles is not None else limit_cycles(packet, request_bytes)

    def _take(self, count, limit):
        if len(self.pushed) >= count:
            data = bytes(self.pushed[:count])
            del self.pushed[:count]
            return data
        head = bytes(self.pushed)
        self.pushed.clear()
        try:
            return head + self.transport.receive(count - len(head), limit)
        except TransportTimeout as timeout:
            timeout.received = head + timeout.received
            raise

    # every MEM_READ is followed by a status read, within the call, so its trailing 0xEE 0x04 is never left to
    # a later call
    def _plan(self, packets):
        plan = []
        for index, packet in enumerate(packets):
            plan.append(self._entry(packet, index))
            if isinstance(packet, MemRead):
                plan.append(self._entry(RegRead(registers.REG_MEM_STATUS), None))
        return plan

    def _entry(self, packet, index):
        request = encode(packet)
        return packet, index, request, KINDS[type(packet)], response_length(packet), self._limit(packet, len(request))

    def transact(self, packets, raise_errors=True):
        plan = self._plan(packets)
        results = [None] * len(packets)
        window = getattr(self.transport, "window_bytes", Transport.window_bytes)
        sent = 0
        request_bytes = 0
        response_bytes = 0
        self.unassigned = []

        try:
            for current, entry in enumerate(plan):
                packet, index, request, kind, length, _ = entry

                # keep several packets in flight, and always the status read behind a MEM_READ
                batch = []
                while sent < len(plan):
                    following = plan[sent]
                    if not (sent == current or (sent == current + 1 and kind == MEM_READ)
                            or (sent - current < WINDOW_PACKETS and request_bytes + len(following[2]) <= window
                                and response_bytes + following[4] <= WINDOW_RESPONSE_BYTES)):
                        break
                    batch.append(following[2])
                    request_bytes += len(following[2])
                    response_bytes += following[4]
                    self.sent.append(following[0])
                    sent += 1
                if batch:
                    self.transport.send(b"".join(batch))

                result = self._response(entry, plan[current + 1] if kind == MEM_READ else None)
                request_bytes -= len(request)
                response_bytes -= length
                # a status read's own error says nothing of the packets that the caller gave
                if index is not None:
                    results[index] = result
        except TransportError:
            self.pushed.clear()
            raise

        if raise_errors:
            errors = [result for result in results if isinstance(result, CardError)] + self.unassigned
            self.unassigned = []
            if errors:
                raise errors[0]
        return results

    def _response(self, entry, status_read):
        packet, _, _, kind, _, limit = entry
        while True:
            code = self._take(1, limit)[0]
            if code != registers.HOST_ERROR:
                break
            error = self._take(1, MARGIN_CYCLES + self.trailer_cycles)[0]
            if error == 0x01 and kind != RAW:
                # the card skipped a byte sent ahead of this packet, and the packet's own answer follows
                self.unassigned.append(CardError(0x01, before=packet))
                continue
            return CardError(error, packet, [] if kind == MEM_READ else None)
        if code != RESPONSE_CODES[kind]:
            raise TransportError(f"response 0x{code:02X} to {describe(packet)}, expected 0x{RESPONSE_CODES[kind]:02X}")

        if kind == REG_READ:
            return int.from_bytes(self._take(4, limit), "little")
        if kind != MEM_READ:
            return None

        # The status read never answers 0x04, so an 0xEE 0x04 between the words and its answer is the read's own.
        # A cut read can send it as late as the controller's restart.
        data = self._take(4 * packet.count, limit)
        head = self._take(1, status_read[5] + MEMORY_RESTART_CYCLES + self.trailer_cycles)
        if head[0] == registers.HOST_ERROR:
            head += self._take(1, MARGIN_CYCLES + self.trailer_cycles)
            if head[1] == 0x04:
                return CardError(0x04, packet, bytes_to_words(data))
        self.pushed[:0] = head
        return data if packet.raw else bytes_to_words(data)

    def reg_read(self, address):
        return self.transact([RegRead(address)])[0]

    def reg_write(self, address, value):
        self.transact([RegWrite(address, value)])

    def mem_read(self, address, count):
        packets = [MemRead(address + offset, min(MAX_WORDS, count - offset)) for offset in range(0, count, MAX_WORDS)]
        words = []
        for block in self.transact(packets):
            words.extend(block)
        return words

    def mem_write(self, address, words):
        packets = [MemWrite(address + offset, list(words[offset:offset + MAX_WORDS]))
                   for offset in range(0, len(words), MAX_WORDS)]
        self.transact(packets)
