import json

from . import registers
from .packets import Card, CardError, MemRead, RegRead, RegWrite

COUNT_MASK = (1 << registers.REG_LOG_COUNT_BITS) - 1
RECORD_WORDS = 4
RECORD_BYTES = 16
BLOCK_RECORDS = 256
BLOCKS_PER_PASS = 64
IDLE_CYCLES = 2048
MEMORY_READY_CYCLES = 120_000
SETTLE_CYCLES = 600
SETTLE_LIMIT_CYCLES = 1 << 24
RECOVERY_LIMIT = 8


class RingError(Exception):
    pass


def unwrap(raw, reference):
    return reference + ((raw - reference) & COUNT_MASK)


class RingReader:
    def __init__(self, link, ring_size, output, mode="overwrite", first_index=0, timeout_cycles=None, clock=None):
        if not registers.REG_LOG_RING_SIZE_MIN <= ring_size <= registers.REG_LOG_RING_SIZE_MAX:
            raise ValueError(f"ring size {ring_size} is not {registers.REG_LOG_RING_SIZE_MIN} to "
                             f"{registers.REG_LOG_RING_SIZE_MAX}")
        self.card = link if isinstance(link, Card) else Card(link, timeout_cycles)
        self.transport = self.card.transport
        self.clock = clock or self.transport
        self.ring_size = ring_size
        self.slots = 1 << ring_size
        self.mode = mode
        self.output = open(output, "wb") if isinstance(output, str) else output
        self.first_index = first_index
        self.next = first_index
        self.written = first_index
        self.written_ahead = None
        self.read = 0
        self.overwritten = 0
        self.gaps = []
        self.recoveries = []
        self.failures = 0
        self.start_cycles = self.clock.cycles()
        self.end_cycles = self.start_cycles

    def _gap(self, first, count):
        if count <= 0:
            return
        self.overwritten += count
        if self.gaps and self.gaps[-1][0] + self.gaps[-1][1] == first:
            self.gaps[-1][1] += count
        else:
            self.gaps.append([first, count])

    def _registers(self, packets):
        # a core reset in progress holds register packets and can answer them 0x03, so they are sent again
        for attempt in range(RECOVERY_LIMIT):
            results = self.card.transact(packets, raise_errors=False)
            errors = [result for result in results if isinstance(result, CardError)]
            if not errors:
                return results
            if any(error.code != 0x03 for error in errors):
                raise errors[0]
            self.clock.idle(IDLE_CYCLES)
        raise errors[0]

    def poll(self):
        # the count read at the end of the last pass saves a call, whose tail would wait one latency-timer
        # expiry on the USB bridge
        if self.written_ahead is None:
            self.written_ahead = self._registers([RegRead(registers.REG_LOG_WRITTEN)])[0]
        self.written = unwrap(self.written_ahead, self.written)
        self.written_ahead = None

        # records more than a ring behind were overwritten before any read could reach them
        if self.written - self.next > self.slots:
            self._gap(self.next, self.written - self.slots - self.next)
            self.next = self.written - self.slots

        blocks = []
        first = self.next
        while first < self.written and len(blocks) < BLOCKS_PER_PASS:
            slot = first & (self.slots - 1)
            count = min(BLOCK_RECORDS - slot % BLOCK_RECORDS, self.written - first, self.slots - slot)
            blocks.append((first, count))
            first += count
        if not blocks:
            return 0

        packets = []
        for first, count in blocks:
            packets.append(MemRead(registers.SDRAM_LOG_BASE + RECORD_WORDS * (first & (self.slots - 1)),
                                   RECORD_WORDS * count, raw=True))
            packets.append(RegRead(registers.REG_LOG_READ))
            packets.append(RegWrite(registers.REG_LOG_READ, (first + count) & COUNT_MASK))
        packets.append(RegRead(registers.REG_LOG_WRITTEN))
        results = self.card.transact(packets, raise_errors=False)

        kept = 0
        for number, (first, count) in enumerate(blocks):
            data, card_read, written_back = results[3 * number:3 * number + 3]
            failed = [result for result in (data, card_read, written_back) if isinstance(result, CardError)]
            if failed:
                self._recover(first, failed[0])
                return kept

            # records below the card's read count after the packet may have been written over while it ran
            end = first + count
            floor = unwrap(card_read, first)
            start = max(first, self.next)
            keep = max(start, min(floor, end))
            self._gap(start, keep - start)
            if end > keep:
                self.output.write(data[(keep - first) * RECORD_BYTES:])
                self.read += end - keep
                kept += end - keep
            self.next = max(self.next, end)
            if floor > self.next:
                self._gap(self.next, floor - self.next)
                self.next = floor
        if not isinstance(results[-1], CardError):
            self.written_ahead = results[-1]
        self.failures = 0
        self.end_cycles = self.clock.cycles()
        return kept

    def _recover(self, first, error):
        if error.code not in (0x03, 0x04):
            raise error
        self.failures += 1
        if self.failures > RECOVERY_LIMIT:
            raise RingError(f"{self.failures} ring reads failed in a row, the last with: {error}")
        start = max(first, self.next)
        self.wait_memory_ready()

        # the counts of the blocks after the failure were already written to REG_LOG_READ, so it is set back
        written_back, readback, written = self._registers([RegWrite(registers.REG_LOG_READ, start & COUNT_MASK),
                                                           RegRead(registers.REG_LOG_READ),
                                                           RegRead(registers.REG_LOG_WRITTEN)])
        self.written = unwrap(written, self.written)
        floor = max(unwrap(readback, start), self.written - self.slots)
        self._gap(start, floor - start)
        self.next = max(start, floor)
        self.recoveries.append({"cycles": self.clock.cycles(), "code": error.code, "first_record": start,
                                "lost": max(0, floor - start)})

    def wait_memory_ready(self):
        start = self.clock.cycles()
        while True:
            status = self._registers([RegRead(registers.REG_MEM_STATUS)])[0]
            if status >> registers.REG_MEM_STATUS_READY_BIT & 1:
                return
            if status >> registers.REG_MEM_STATUS_CALIBRATION_FAILED_BIT & 1:
                raise RingError("the SDRAM read calibration failed (REG_MEM_STATUS bit 1)")
            if self.clock.cycles() - start > MEMORY_READY_CYCLES:
                raise RingError(f"the SDRAM was not ready within {MEMORY_READY_CYCLES} bridge cycles")
            self.clock.idle(SETTLE_CYCLES)

    def follow(self, until, check_cycles=IDLE_CYCLES):
        checked = self.clock.cycles()
        while True:
            kept = self.poll()
            now = self.clock.cycles()
            if now - checked >= check_cycles or kept < BLOCK_RECORDS:
                checked = now
                if until():
                    return
            if kept < BLOCK_RECORDS:
                self.clock.idle(IDLE_CYCLES)

    def finish(self, settle_cycles=SETTLE_CYCLES, limit_cycles=SETTLE_LIMIT_CYCLES):
        start = self.clock.cycles()
        previous = None
        while True:
            self.poll()
            if self.next >= self.written:
                if self.written == previous:
                    break
                previous = self.written
                self.clock.idle(settle_cycles)
            if self.clock.cycles() - start > limit_cycles:
                raise RingError(f"the log was still being written {limit_cycles} bridge cycles after the ports stopped")
        self.output.flush()
        self.end_cycles = self.clock.cycles()

    def bookkeeping(self, **extra):
        book = {"version": extra.pop("version", None), "boot": extra.pop("boot", None),
                "ring_size": self.ring_size, "mode": self.mode, "first_index": self.first_index,
                "written": self.written, "read": self.read, "overwritten": self.overwritten,
                "gaps": self.gaps, "overrun": extra.pop("overrun", None),
                "log_dropped": extra.pop("log_dropped", None),
                "port_log_dropped": extra.pop("port_log_dropped", None),
                "start_cycles": self.start_cycles, "end_cycles": self.end_cycles}
        book.update(extra)
        return book

    def balanced(self):
        return self.written - self.first_index == self.read + self.overwritten

    def write_bookkeeping(self, path, **extra):
        with open(path, "w") as output:
            json.dump(self.bookkeeping(**extra), output, indent=1)
            output.write("\n")

    def close(self):
        self.output.close()
