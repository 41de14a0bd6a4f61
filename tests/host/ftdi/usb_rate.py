#!/usr/bin/env python3
"""usage: tests/host/ftdi/usb_rate.py [--seconds S] [--rate MB/s] [--ring-size K] [--output FILE]

Reads a replayed log ring through the USB transport and a host-only stand-in of the bridge part, on the
wall clock, and fails when records are lost at the given rate.
"""
import argparse
import ctypes
import os
import platform
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TREE = HERE.parents[2]
sys.path.insert(0, str(HERE.parent / "unit"))
sys.path.insert(0, str(TREE / "host"))

from replay import ReplayCard, WallClock, generated_records, recorded_ring  # noqa: E402
from serenje import ring, transport  # noqa: E402

LOG_RATE = 22.2e6
SOURCE_RECORDS = 3 * (1 << 16) + 7

# the part
PACKET_BYTES = 512
STATUS_BYTES = 2
PACKET_DATA = PACKET_BYTES - STATUS_BYTES
USB_RATE = 40e6

# the card, one byte a bridge cycle after about 37 cycles of its own for each packet
BRIDGE_HZ = 60e6
PACKET_CYCLES = 37


def request_length(data, position):
    command = data[position]
    if command == 0x10:
        return 5
    if command == 0x11:
        return 9
    if command == 0x20:
        return 7
    if command == 0x21:
        return 7 + 4 * int.from_bytes(data[position + 5:position + 7], "little") if len(data) - position >= 7 else 7
    return 1


class HostClock(WallClock):
    """Wall time less the stand-in's own work. On a host the part, the USB host controller and the card work
    beside the program, while here the stand-in and the replayed card run in the program's thread, so the
    time that their code takes is taken out of the clock that both of them and the log's rate follow. Their
    waits for a packet's moment are not taken out, because a read on a host waits for them too."""

    def __init__(self):
        self.excluded = 0.0
        self.waited = 0.0

    def seconds(self):
        return time.monotonic() - self.excluded

    # sleeping overshoots by tens of microseconds, a packet time, so the last stretch is spun
    def wait(self, moment):
        begun = time.monotonic()
        left = moment - self.seconds()
        if left > 0.0005:
            time.sleep(left - 0.0003)
        while self.seconds() < moment:
            pass
        self.waited += time.monotonic() - begun


class Entry:
    # takes the restype and argtypes that the transport sets on a library function, and takes the stand-in's
    # own time out of the clock
    def __init__(self, function, clock):
        self.function = function
        self.clock = clock

    def __call__(self, *arguments):
        begun = time.monotonic()
        waited = self.clock.waited
        try:
            return self.function(*arguments)
        finally:
            self.clock.excluded += time.monotonic() - begun - (self.clock.waited - waited)


class Part:
    """the libftdi1 calls of the USB transport, answered by the part's packet and latency-timer rules"""

    def __init__(self, card, clock):
        self.clock = clock
        for name in dir(self):
            if name.startswith("ftdi_"):
                setattr(self, name, Entry(getattr(self, name), clock))
        self.card = card
        self.latency = 0.016
        self.read_chunk = 4096
        self.responses = []
        self.card_time = 0.0
        self.produced = 0
        self.sent = 0
        self.stream = bytearray()
        self.last_packet = 0.0
        self.leftover = bytearray()
        self.packets = 0
        self.short_packets = 0
        self.status_only = 0

    # library entry points, under the names and argument order of libftdi1

    def ftdi_new(self):
        return 1

    def ftdi_free(self, context):
        pass

    def ftdi_get_error_string(self, context):
        return b""

    def ftdi_set_interface(self, context, interface):
        return 0

    def ftdi_usb_open_desc(self, context, vendor, product, description, serial):
        self.card_time = self.last_packet = self.clock.seconds()
        return 0

    def ftdi_usb_close(self, context):
        return 0

    def ftdi_set_bitmode(self, context, mask, mode):
        return 0

    def ftdi_set_latency_timer(self, context, latency):
        self.latency = latency / 1000.0
        return 0

    def ftdi_read_data_set_chunksize(self, context, size):
        self.read_chunk = size
        return 0

    def ftdi_write_data_set_chunksize(self, context, size):
        return 0

    def ftdi_setflowctrl(self, context, flow):
        return 0

    def ftdi_tcioflush(self, context):
        self.leftover.clear()
        return 0

    def ftdi_write_data(self, context, data, size):
        data = bytes(data[:size])
        now = self.clock.seconds()
        position = 0
        while position < len(data):
            length = request_length(data, position)
            self.card.send(data[position:position + length])
            answer = bytes(self.card.outbox[self.card.offset:])
            self.card.outbox.clear()
            self.card.offset = 0
            if answer:
                self.responses.append([now, answer, 0, None])
            position += length
        return size

    def ftdi_read_data(self, context, space, size):
        if len(self.leftover) >= size:
            ctypes.memmove(space, bytes(self.leftover[:size]), size)
            del self.leftover[:size]
            return size
        data = bytearray(self.leftover)
        self.leftover.clear()
        while len(data) < size:
            transfer = self.transfer()
            if not transfer:
                break
            data += transfer
        count = min(size, len(data))
        self.leftover += data[count:]
        ctypes.memmove(space, bytes(data[:count]), count)
        return count

    # the card side, which is not held back by a full card-to-host buffer because the USB side is slower

    def begin(self, response, after):
        if response[3] is None:
            response[3] = max(after, response[0]) + PACKET_CYCLES / BRIDGE_HZ
        return response[3]

    def produce(self, until):
        while self.responses:
            response = self.responses[0]
            begin = self.begin(response, self.card_time)
            if begin >= until:
                return
            answer = response[1]
            possible = min(len(answer), int((until - begin) * BRIDGE_HZ))
            self.stream += answer[response[2]:possible]
            self.produced += possible - response[2]
            response[2] = possible
            if possible < len(answer):
                return
            self.card_time = begin + len(answer) / BRIDGE_HZ
            self.responses.pop(0)

    def ready_at(self, count):
        need = self.sent + count - self.produced
        moment = self.card_time
        for response in self.responses:
            if need <= 0:
                break
            begin = response[3] if response[3] is not None else max(moment, response[0]) + PACKET_CYCLES / BRIDGE_HZ
            take = min(need, len(response[1]) - response[2])
            moment = begin + (response[2] + take) / BRIDGE_HZ
            need -= take
        return moment if need <= 0 else None

    # the part's side of one bulk transfer: full packets until the chunk is filled, or a short one

    def transfer(self):
        start = self.clock.seconds()
        data = bytearray()
        for _ in range(max(1, self.read_chunk // PACKET_BYTES)):
            full = self.ready_at(PACKET_DATA)
            spacing = self.last_packet + PACKET_BYTES / USB_RATE
            expiry = max(self.last_packet + self.latency, start)
            moment = max(full, spacing, start) if full is not None else None
            short = moment is None or moment > expiry
            if short:
                moment = expiry
            self.produce(moment)
            count = min(PACKET_DATA, self.produced - self.sent)
            data += self.stream[:count]
            del self.stream[:count]
            self.sent += count
            self.last_packet = moment
            self.packets += 1
            if short or count < PACKET_DATA:
                self.short_packets += 1
                if count == 0:
                    self.status_only += 1
                break
        self.clock.wait(self.last_packet)
        return bytes(data)


def source():
    path = recorded_ring()
    if path:
        data = path.read_bytes()
        count = len(data) // 16
        count -= 1 - count % 2
        return data[:16 * count], str(path)
    return generated_records(SOURCE_RECORDS), "generated"


def run(rate, seconds, ring_size, output):
    data, origin = source()
    total = int(rate * seconds / 16)
    clock = HostClock()
    replay = ReplayCard(data, total, rate, ring_size, clock=clock)
    part = Part(replay, clock)
    loader = transport.ctypes.CDLL
    transport.ctypes.CDLL = lambda path: part
    try:
        link = transport.UsbTransport()
    finally:
        transport.ctypes.CDLL = loader
    reader = ring.RingReader(link, ring_size, str(output), mode="overwrite")
    replay.start()
    started = time.monotonic()
    excluded = clock.excluded
    reader.follow(replay.finished)
    failure = None
    try:
        reader.finish()
    except ring.RingError as error:
        failure = str(error)
    wall = time.monotonic() - started
    standin = clock.excluded - excluded
    book = reader.bookkeeping()
    reader.close()
    link.close()

    # a file with gaps no longer lines up with the replayed stream, so only a clean run is compared
    wrong = 0
    if not book["overwritten"]:
        with open(output, "rb") as raw:
            position = 0
            while chunk := raw.read(16 << 16):
                wrong += chunk != replay.stream(position, len(chunk) // 16)
                position += len(chunk) // 16
    clean = failure is None and book["overwritten"] == 0 and book["read"] == total and wrong == 0
    return {"rate": rate, "total": total, "book": book, "wrong": wrong, "wall": wall, "standin": standin, "part": part,
            "origin": origin, "records": len(data) // 16, "clean": clean, "failure": failure}


def describe(result):
    book, part = result["book"], result["part"]
    text = (f"{result['rate'] / 1e6:5.1f} MB/s  {'kept up' if result['clean'] else 'lost records':12}"
            f"  read {book['read']:8d}  overwritten {book['overwritten']:8d}")
    if not book["overwritten"]:
        text += f"  mismatched chunks {result['wrong']}"
    text += (f"  packets {part.packets}  short {part.short_packets}  status only {part.status_only}"
             f"  wall {result['wall']:.2f} s, stand-in {result['standin']:.2f} s of it")
    if result["failure"]:
        text += f"  ({result['failure']})"
    return text


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--seconds", type=float, default=4.0)
    parser.add_argument("--rate", type=float, default=LOG_RATE / 1e6)
    parser.add_argument("--ring-size", type=int, default=18)
    parser.add_argument("--output", help="summary lines for a run record")
    options = parser.parse_args()

    folder = TREE / "build" / "host" / "usb"
    folder.mkdir(parents=True, exist_ok=True)
    load = os.getloadavg()[0]
    output = folder / "usb_rate.ring"

    # below the rate asked for, halve the interval down to 1 MB/s for the best rate kept up with
    results = [run(options.rate * 1e6, options.seconds, options.ring_size, output)]
    print(describe(results[-1]), flush=True)
    low, high = 0.0, options.rate * 1e6
    if not results[-1]["clean"]:
        while high - low > 1e6:
            rate = (low + high) / 2
            results.append(run(rate, options.seconds, options.ring_size, output))
            print(describe(results[-1]), flush=True)
            if results[-1]["clean"]:
                low = rate
            else:
                high = rate
    output.unlink(missing_ok=True)

    commit = subprocess.run(["git", "-C", str(TREE), "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()
    first = results[0]
    lines = [
        f"ring source: {first['origin']}, {first['records']} records",
        f"{options.seconds:g} s a rate, ring of 2^{options.ring_size} records,"
        f" latency timer {first['part'].latency * 1e3:g} ms, read transfer {first['part'].read_chunk} bytes",
        *(describe(result) for result in results),
        f"machine {platform.machine()}, {os.cpu_count()} cores, Python {platform.python_version()},"
        f" load average {load:.1f} at the start, commit {commit}",
        (f"kept up at {options.rate:.1f} MB/s" if first["clean"] else
         f"lost records at {options.rate:.1f} MB/s, best rate kept up with {low / 1e6:.1f} MB/s"),
    ]
    if options.output:
        Path(options.output).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if first["clean"] else 1


if __name__ == "__main__":
    sys.exit(main())
