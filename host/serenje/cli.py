import argparse
import json
import os
import sys

from . import records, registers as reg
from .packets import Card, CardError, RegRead, RegWrite
from .ring import RingError, RingReader
from .script import ScriptError, assemble_file
from .transport import TransportError, open_transport

CORE_HZ = 75_000_000
MICROSECOND_CYCLES = 60
MEMORY_READY_CYCLES = 120_000
IDS = 16
WORD_BITS = 32

CONTROL_CORE_RESET = 1 << reg.REG_CONTROL_CORE_RESET_BIT
CONTROL_MEMORY_RESET = 1 << reg.REG_CONTROL_MEMORY_RESET_BIT
CONTROL_STATISTICS_CLEAR = 1 << reg.REG_CONTROL_STATISTICS_CLEAR_BIT
LOG_ENABLE = 1 << reg.REG_LOG_CONTROL_ENABLE_BIT
LOG_ARM = 1 << reg.REG_LOG_CONTROL_ARM_BIT
LOG_CLEAR = 1 << reg.REG_LOG_CONTROL_CLEAR_BIT
LOG_KEEP = 1 << reg.REG_LOG_CONTROL_KEEP_BIT
LOG_JOINT = 1 << reg.REG_LOG_CONTROL_JOINT_CLEAR_BIT
PORT_ENABLE = 1 << reg.PORT_CONTROL_ENABLE_BIT
PORT_START = 1 << reg.PORT_CONTROL_START_BIT
PORT_STOP = 1 << reg.PORT_CONTROL_STOP_BIT
PORT_TRACE = 1 << reg.PORT_CONTROL_TRACE_BIT
STATUS_LINK_UP = 1 << reg.PORT_STATUS_LINK_UP_BIT
STATUS_RUNNING = 1 << reg.PORT_STATUS_RUNNING_BIT
STATUS_DONE = 1 << reg.PORT_STATUS_DONE_BIT
STATUS_ERROR_STOP = 1 << reg.PORT_STATUS_ERROR_STOP_BIT
MEMORY_READY = 1 << reg.REG_MEM_STATUS_READY_BIT
MEMORY_CALIBRATION_FAILED = 1 << reg.REG_MEM_STATUS_CALIBRATION_FAILED_BIT

STOP_REASONS = {0: "none", 1: "request would cross a 64-byte block", 2: "unknown descriptor op", 3: "bad LOOP",
                4: "repair failed", 5: "repair cut by retrains"}
TRAINING_STATES = {0: "link disabled", 1: "receive path in reset", 2: "waiting for the receive clock",
                   3: "eye scan and deskew", 4: "waiting for pattern B", 5: "waiting for READY_ACK",
                   6: "first frame of the new epoch", 7: "up"}


class CommandError(Exception):
    pass


def training_state(status):
    return reg.field(status, reg.PORT_STATUS_TRAINING_STATE_SHIFT, reg.PORT_STATUS_TRAINING_STATE_BITS)


def stop_reason(status):
    return reg.field(status, reg.PORT_STATUS_STOP_REASON_SHIFT, reg.PORT_STATUS_STOP_REASON_BITS)


def memory_latency(status):
    return reg.field(status, reg.REG_MEM_STATUS_LATENCY_SHIFT, reg.REG_MEM_STATUS_LATENCY_BITS)


def log_frozen(status):
    return status >> reg.REG_STATUS_LOG_FROZEN_BIT & 1


def bridge_cycles(core_cycles):
    return core_cycles * 60 // 75 + 1


def port_list(text):
    ports = set()
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        first, _, last = part.partition("-")
        try:
            for port in range(int(first), int(last or first) + 1):
                ports.add(port)
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{text}' is not a list of ports such as 0,2 or 0-3") from None
    if not ports or not ports <= set(range(reg.PORTS)):
        raise argparse.ArgumentTypeError(f"ports must be 0 to {reg.PORTS - 1}, not '{text}'")
    return sorted(ports)


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number") from None


def usb_id(text):
    vendor, _, product = text.partition(":")
    try:
        return int(vendor, 16), int(product, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not VID:PID in hexadecimal") from None


def register_address(text):
    name, _, port = text.partition(":")
    if name.upper() in reg.GLOBAL_REGISTERS:
        return getattr(reg, name.upper())
    if name.upper() in reg.PORT_REGISTERS and port:
        return reg.port_register(port_list(port)[0], getattr(reg, name.upper()))
    return number(text)


class Session:
    def __init__(self, arguments):
        self.transport = open_transport(arguments.socket, arguments.usb, arguments.serial, arguments.usb_id)
        self.card = Card(self.transport, arguments.timeout_cycles)
        self.version, identifier, self.boot = self.card.transact(
            [RegRead(reg.REG_VERSION), RegRead(reg.REG_ID), RegRead(reg.REG_BOOT)])
        if identifier != reg.ID_VALUE:
            raise CommandError(f"REG_ID reads 0x{identifier:08X}, not 0x{reg.ID_VALUE:08X}, so this is no serenje card")
        self.histograms = bool(self.version >> reg.REG_VERSION_HISTOGRAM_BIT & 1)
        self.golden = bool(self.boot >> reg.REG_BOOT_GOLDEN_BIT & 1)

    def release(self):
        return (reg.field(self.version, reg.REG_VERSION_MAJOR_SHIFT, reg.REG_VERSION_MAJOR_BITS),
                reg.field(self.version, reg.REG_VERSION_MINOR_SHIFT, reg.REG_VERSION_MINOR_BITS))

    def image(self):
        # every build of the release 1.0 configuration is version 1 with bit 0 clear, whatever its minor version
        major, minor = self.release()
        if not self.histograms and major == 1:
            name = "release 1.0 configuration"
        elif self.histograms:
            name = f"field upgrade (release {major}.{minor})"
        else:
            name = f"release {major}.{minor} configuration"
        return f"golden image ({name})" if self.golden else name

    def read(self, *addresses):
        return self.card.transact([RegRead(address) for address in addresses])

    def write(self, *pairs):
        self.card.transact([RegWrite(address, value) for address, value in pairs])

    def wait_for(self, address, mask, want, limit_cycles, what, poll_cycles=120):
        start = self.transport.cycles()
        while True:
            value = self.card.reg_read(address)
            if value & mask == want:
                return value
            if self.transport.cycles() - start > limit_cycles:
                raise CommandError(f"{what} not seen within {limit_cycles} bridge cycles (0x{address:04X} reads "
                                   f"0x{value:08X})")
            self.card.idle(poll_cycles)

    def memory_ready(self, limit_cycles=MEMORY_READY_CYCLES):
        # after power-on and after a memory reset the controller takes about 200 us before MEM packets are served
        start = self.transport.cycles()
        while True:
            status = self.card.reg_read(reg.REG_MEM_STATUS)
            if status & MEMORY_CALIBRATION_FAILED:
                raise CommandError("the SDRAM read calibration failed (REG_MEM_STATUS bit 1)")
            if status & MEMORY_READY:
                return
            if self.transport.cycles() - start > limit_cycles:
                raise CommandError(f"the SDRAM was not ready within {limit_cycles} bridge cycles")
            self.card.idle(600)

    def close(self):
        self.transport.close()


# info

def info_command(arguments, session):
    status, memory, ring_size, log_control, written, overrun, dropped, trigger = session.read(
        reg.REG_STATUS, reg.REG_MEM_STATUS, reg.REG_LOG_RING_SIZE, reg.REG_LOG_CONTROL, reg.REG_LOG_WRITTEN,
        reg.REG_LOG_OVERRUN, reg.REG_LOG_DROPPED, reg.REG_LOG_TRIGGER)
    ports = session.read(*[reg.port_register(port, reg.PORT_STATUS) for port in range(reg.PORTS)])
    report = {
        "identifier": reg.ID_VALUE, "version": session.version, "boot": session.boot,
        "image": session.image(), "golden": session.golden, "fallback": session.golden,
        "histograms": session.histograms, "pointer_unlock": bool(session.boot >> reg.REG_BOOT_POINTER_UNLOCK_BIT & 1),
        "memory_ready": bool(memory & MEMORY_READY),
        "memory_calibration_failed": bool(memory & MEMORY_CALIBRATION_FAILED),
        "memory_read_latency": memory_latency(memory), "log_frozen": bool(log_frozen(status)),
        "log_ring_size": ring_size, "log_control": log_control, "log_written": written,
        "log_overrun": overrun, "log_dropped": dropped, "log_trigger": trigger,
        "ports": [{"port": port, "status": value, "link_up": bool(value & STATUS_LINK_UP),
                   "running": bool(value & STATUS_RUNNING), "done": bool(value & STATUS_DONE),
                   "error_stop": bool(value & STATUS_ERROR_STOP), "training_state": training_state(value),
                   "stop_reason": stop_reason(value)} for port, value in enumerate(ports)],
    }
    if arguments.json:
        print(json.dumps(report))
        return 0

    major, minor = session.release()
    print(f"version        0x{session.version:08X} (version {major}, minor {minor}, histograms "
          f"{'present' if session.histograms else 'absent'})")
    print(f"image          {session.image()}")
    if session.golden:
        print("fallback       yes, REG_BOOT bit 0 is set, so the card booted the golden image and the update slot"
              " or the pointer must be written again")
    else:
        print("fallback       no")
    print(f"boot           0x{session.boot:08X}, pointer unlock {session.boot >> reg.REG_BOOT_POINTER_UNLOCK_BIT & 1}")
    if memory & MEMORY_CALIBRATION_FAILED:
        print("memory         read calibration failed")
    else:
        state = "ready" if memory & MEMORY_READY else "not ready"
        print(f"memory         {state}, read latency {memory_latency(memory)} mem cycles")
    print(f"log            ring size {ring_size} for the next clear, {'keep' if log_control & LOG_KEEP else 'overwrite'}"
          f" mode, {written} written, {overrun} overrun, {dropped} voided"
          f"{', frozen' if log_frozen(status) else ''}")
    for port, value in enumerate(ports):
        state = TRAINING_STATES[training_state(value)]
        flags = [name for bit, name in ((STATUS_RUNNING, "running"), (STATUS_DONE, "done"),
                                        (STATUS_ERROR_STOP, "error stop")) if value & bit]
        reason = stop_reason(value)
        text = f"port {port}         {state}"
        if flags:
            text += ", " + ", ".join(flags)
        if reason:
            text += f", stop reason {reason} ({STOP_REASONS.get(reason, 'unknown')})"
        print(text)
    return 0


# load

def load_script(session, path):
    ports = assemble_file(path)
    session.memory_ready()
    for port, base, words in ports:
        if not 0 <= port < reg.PORTS:
            raise CommandError(f"{path}: port {port} is not 0 to {reg.PORTS - 1}")
        if base + len(words) > reg.SDRAM_LOG_BASE:
            raise CommandError(f"{path}: the script of port {port} runs into the log ring at 0x{reg.SDRAM_LOG_BASE:06X}")
        status = session.card.reg_read(reg.port_register(port, reg.PORT_STATUS))
        if status & STATUS_RUNNING:
            raise CommandError(f"port {port} is running, so its script cannot be replaced")

        session.card.mem_write(base, words)
        if session.card.mem_read(base, len(words)) != words:
            raise CommandError(f"the script of port {port} reads back wrong from SDRAM word 0x{base:06X}")
        address = reg.port_register(port, reg.PORT_SCRIPT_BASE)
        session.write((address, base))
        if session.card.reg_read(address) != base:
            raise CommandError(f"PORT_SCRIPT_BASE of port {port} did not take 0x{base:06X}")
        print(f"port {port}: {len(words) // 8} descriptors at SDRAM word 0x{base:06X}")
    return sorted({port for port, _, _ in ports})


def load_command(arguments, session):
    load_script(session, arguments.script)
    return 0


# run

def run_command(arguments, session):
    ports = arguments.ports
    if arguments.script:
        loaded = load_script(session, arguments.script)
        ports = ports or loaded
    if not ports:
        raise CommandError("no ports to run: give --script or --ports")
    outstanding = arguments.outstanding or (160 if session.histograms else 128)
    trace = PORT_TRACE if arguments.trace else 0
    keep = LOG_KEEP if arguments.keep else 0

    # settings, taken only while a port is idle
    for port in ports:
        if session.card.reg_read(reg.port_register(port, reg.PORT_STATUS)) & STATUS_RUNNING:
            raise CommandError(f"port {port} is running, stop it first")
    settings = []
    for port in ports:
        settings += [(reg.port_register(port, reg.PORT_OUTSTANDING_LIMIT), outstanding),
                     (reg.port_register(port, reg.PORT_TIMEOUT), arguments.timeout),
                     (reg.port_register(port, reg.PORT_QUARANTINE), arguments.quarantine),
                     (reg.port_register(port, reg.PORT_SAMPLE_SHIFT), arguments.sample_shift),
                     (reg.port_register(port, reg.PORT_TRIGGER_MASK), arguments.trigger_mask)]
    session.write(*settings)

    # links
    session.write(*[(reg.port_register(port, reg.PORT_CONTROL), PORT_ENABLE | trace) for port in ports])
    for port in ports:
        session.wait_for(reg.port_register(port, reg.PORT_STATUS), STATUS_LINK_UP, STATUS_LINK_UP,
                         arguments.link_cycles, f"link_up of port {port}")

    # ring size and the run's own log clear
    session.write((reg.REG_LOG_RING_SIZE, arguments.ring_size))
    ring_size = reg.field(session.card.reg_read(reg.REG_LOG_RING_SIZE), 0, reg.REG_LOG_RING_SIZE_BITS)
    if arguments.trigger_mask:
        session.write((reg.REG_LOG_POST_COUNT, arguments.post_count))
    if session.histograms:
        session.write((reg.REG_LOG_CONTROL, LOG_ENABLE | LOG_CLEAR | LOG_JOINT | keep))
    else:
        session.write((reg.REG_CONTROL, CONTROL_STATISTICS_CLEAR), (reg.REG_LOG_CONTROL, LOG_ENABLE | LOG_CLEAR | keep))
    if arguments.trigger_mask:
        session.write((reg.REG_LOG_CONTROL, LOG_ENABLE | LOG_ARM | keep))

    session.memory_ready()
    reader = RingReader(session.card, ring_size, arguments.output, "keep" if keep else "overwrite")
    book = os.fspath(arguments.output) + ".json"
    try:
        session.write(*[(reg.port_register(port, reg.PORT_CONTROL), PORT_ENABLE | PORT_START | trace)
                        for port in ports])
        for port, status in zip(ports, session.read(*[reg.port_register(port, reg.PORT_STATUS) for port in ports])):
            if not status & (STATUS_RUNNING | STATUS_DONE):
                raise CommandError(f"port {port} did not start (PORT_STATUS 0x{status:08X})")

        status_registers = [reg.port_register(port, reg.PORT_STATUS) for port in ports]
        start = session.transport.cycles()
        timed_out = []

        def stopped():
            if arguments.duration_cycles is not None and session.transport.cycles() - start >= arguments.duration_cycles:
                timed_out.append(True)
                return True
            return not any(value & STATUS_RUNNING for value in session.read(*status_registers))

        reader.follow(stopped)
        if timed_out:
            session.write(*[(reg.port_register(port, reg.PORT_CONTROL), PORT_ENABLE | PORT_STOP | trace)
                            for port in ports])
            limit = session.transport.cycles() + arguments.stop_cycles
            reader.follow(lambda: session.transport.cycles() > limit or
                          not any(value & STATUS_RUNNING for value in session.read(*status_registers)))

        # late copies land until the timeout and quarantine have passed, and the builders drain at the cap
        drain = session.transport.cycles() + bridge_cycles(arguments.timeout + arguments.quarantine) + 30 * MICROSECOND_CYCLES
        reader.follow(lambda: session.transport.cycles() >= drain)
        reader.finish()

        values = session.read(reg.REG_LOG_OVERRUN, reg.REG_LOG_DROPPED, reg.REG_LOG_CONTROL,
                              *[reg.port_register(port, reg.PORT_LOG_DROPPED) for port in range(reg.PORTS)],
                              *status_registers)
        overrun, dropped, log_control = values[:3]
        port_dropped = values[3:3 + reg.PORTS]
        statuses = values[3 + reg.PORTS:]
        reader.write_bookkeeping(book, version=session.version, boot=session.boot, overrun=overrun,
                                 log_dropped=dropped, port_log_dropped=port_dropped,
                                 recoveries=reader.recoveries, complete=True)
    except BaseException:
        # the records already on disk stay usable, so their bookkeeping is written as far as it goes
        try:
            reader.write_bookkeeping(book, version=session.version, boot=session.boot,
                                     recoveries=reader.recoveries, complete=False)
        except OSError:
            pass
        raise
    finally:
        reader.close()

    print(f"records        {reader.read} read, {reader.overwritten} overwritten, {reader.written} written since the"
          f" clear (ring 2^{ring_size}, {reader.mode})")
    print(f"losses         {overrun} overrun, {dropped} voided by a memory reset, port log dropped "
          + " ".join(str(value) for value in port_dropped))
    for recovery in reader.recoveries:
        print(f"recovery       card error 0x{recovery['code']:02X} at bridge cycle {recovery['cycles']}, records from"
              f" {recovery['first_record']} read again, {recovery['lost']} lost")
    if keep and not log_control & LOG_KEEP:
        print("note           the log is in overwrite mode again, so a core reset came during the run")
    for port, status in zip(ports, statuses):
        reason = stop_reason(status)
        state = "running" if status & STATUS_RUNNING else "done" if status & STATUS_DONE else \
            "error stop" if status & STATUS_ERROR_STOP else "stopped"
        print(f"port {port}         {state}, stop reason {reason} ({STOP_REASONS.get(reason, 'unknown')})")
    print(f"output         {arguments.output} and {book}")
    if not reader.balanced():
        raise CommandError(f"the ring does not reconcile: {reader.written - reader.first_index} written, but"
                           f" {reader.read} read and {reader.overwritten} overwritten")
    if any(status & STATUS_RUNNING for status in statuses):
        raise CommandError("a port was still running at the end of the run")
    return 0


# log

def log_command(arguments):
    wanted_class = None
    if arguments.record_class is not None:
        name = arguments.record_class.upper()
        if name not in records.CLASS_CODES:
            raise CommandError(f"unknown record class '{arguments.record_class}'")
        wanted_class = records.CLASS_CODES[name]
    form = {"text": records.to_text, "json": records.to_json, "detail": records.to_detail}[arguments.format]
    output = sys.stdout
    for record in records.read_ring_file(arguments.file):
        if arguments.port is not None and record.port != arguments.port:
            continue
        if wanted_class is not None and record.record_class != wanted_class:
            continue
        output.write(form(record) + "\n")
    return 0


# stats

SINGLE_VALUES = [("issued", reg.PORT_ISSUED), ("completed", reg.PORT_COMPLETED),
                 ("outstanding", reg.PORT_OUTSTANDING), ("crc_errors", reg.PORT_CRC_ERRORS),
                 ("retrains", reg.PORT_RETRAINS), ("log_dropped", reg.PORT_LOG_DROPPED),
                 ("frames", reg.PORT_FRAMES), ("statistics_lost", reg.PORT_STATISTICS_LOST), ("epoch", reg.PORT_EPOCH)]
LATENCY_ORDER = [reg.LATENCY_COUNT, reg.LATENCY_MIN, reg.LATENCY_MAX, reg.LATENCY_SUM_LOW, reg.LATENCY_SUM_HIGH]


def read_statistics(session, port, histograms):
    addresses = [reg.port_register(port, offset) for _, offset in SINGLE_VALUES]
    addresses += [reg.port_register(port, reg.PORT_ERROR_COUNT + 4 * code)
                  for code in range(reg.PORT_ERROR_COUNT_CLASSES)]
    # reading SUM_LOW latches SUM_HIGH of its set, so the two stay in this order
    for identifier in range(IDS):
        for op in range(2):
            base = reg.PORT_LATENCY + reg.PORT_LATENCY_SET_BYTES * (2 * identifier + op)
            addresses += [reg.port_register(port, base + 4 * word) for word in LATENCY_ORDER]
    if histograms:
        addresses += [reg.port_register(port, reg.PORT_HISTOGRAM + 4 * index)
                      for index in range(reg.PORT_HISTOGRAM_BINS)]
    values = session.read(*addresses)

    statistics = {"port": port}
    for (name, _), value in zip(SINGLE_VALUES, values):
        statistics[name] = value
    position = len(SINGLE_VALUES)
    statistics["class"] = [[code, values[position + code]] for code in range(reg.PORT_ERROR_COUNT_CLASSES)]
    position += reg.PORT_ERROR_COUNT_CLASSES
    latency = []
    for identifier in range(IDS):
        for op in range(2):
            count, minimum, maximum, low, high = values[position:position + 5]
            total = reg.field(high, 0, reg.LATENCY_SUM_HIGH_BITS) << WORD_BITS | low
            latency.append([identifier, op, minimum, maximum, total, count])
            position += 5
    statistics["latency"] = latency
    if histograms:
        statistics["histogram"] = [[index, value] for index, value in enumerate(values[position:])]
    return statistics


def statistics_text(statistics):
    port = statistics["port"]
    lines = [f"port {port} {name} {statistics[name]}" for name, _ in SINGLE_VALUES]
    for key in ("class", "latency", "histogram"):
        for row in statistics.get(key, []):
            lines.append(f"port {port} {key} " + " ".join(str(value) for value in row))
    return "\n".join(lines)


def stats_command(arguments, session):
    if arguments.histograms and not session.histograms:
        raise CommandError("the running image has no latency histograms (REG_VERSION bit 0 is clear)")
    for port in arguments.ports or list(range(reg.PORTS)):
        statistics = read_statistics(session, port, arguments.histograms)
        print(json.dumps(statistics) if arguments.format == "json" else statistics_text(statistics))
    if arguments.clear:
        session.write((reg.REG_CONTROL, CONTROL_STATISTICS_CLEAR))
    return 0


# flash

def flash_command(arguments, session):
    from . import flash
    try:
        update = open(arguments.update, "rb").read()
        pointer = open(arguments.pointer, "rb").read()
    except OSError as error:
        raise CommandError(f"{error.filename}: {error.strerror}") from None
    flash.update(session.card, update, pointer, short_image=arguments.short_image, restart=arguments.restart,
                 report=print)
    return 0


# lab access

def reg_command(arguments, session):
    if arguments.action == "read":
        print(f"0x{session.card.reg_read(arguments.address):08X}")
    else:
        session.card.reg_write(arguments.address, arguments.value)
    return 0


def reset_command(arguments, session):
    if arguments.domain == "core":
        session.write((reg.REG_CONTROL, CONTROL_CORE_RESET))
        # the bridge holds the next access until the core is out of reset
        session.wait_for(reg.REG_ID, 0xFFFFFFFF, reg.ID_VALUE, arguments.limit_cycles, "REG_ID after the core reset")
    else:
        session.write((reg.REG_CONTROL, CONTROL_MEMORY_RESET))
        session.memory_ready(arguments.limit_cycles)
    return 0


def build_parser():
    parser = argparse.ArgumentParser(prog="serenje", description="Host program of the serenje-seq card.")
    card = parser.add_mutually_exclusive_group()
    card.add_argument("--socket", help="Unix socket of the simulated card (also SERENJE_SOCKET)")
    card.add_argument("--usb", action="store_true", help="the USB bridge through libftdi1")
    parser.add_argument("--serial", help="serial number of the USB bridge")
    parser.add_argument("--usb-id", type=usb_id, help="USB vendor and product ID, default 0403:6014")
    parser.add_argument("--timeout-cycles", type=number, help="limit of every response wait, in bridge cycles")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("info", help="image, boot state, memory, log and links")
    command.add_argument("--json", action="store_true")
    command.set_defaults(handler=info_command)

    command = commands.add_parser("load", help="assemble a descriptor script and load it")
    command.add_argument("script")
    command.set_defaults(handler=load_command)

    command = commands.add_parser("run", help="set up, start the ports and follow the log ring until they stop")
    command.add_argument("--script")
    command.add_argument("--ports", type=port_list)
    command.add_argument("--outstanding", type=number)
    command.add_argument("--timeout", type=number, default=1500, help="core cycles")
    command.add_argument("--quarantine", type=number, default=3000, help="core cycles")
    command.add_argument("--sample-shift", type=number, default=6)
    command.add_argument("--trace", action="store_true")
    command.add_argument("--trigger-mask", type=number, default=0)
    command.add_argument("--post-count", type=number, default=0x100000)
    command.add_argument("--ring-size", type=number, default=21)
    command.add_argument("--keep", action="store_true")
    command.add_argument("--duration-cycles", type=number)
    command.add_argument("--link-cycles", type=number, default=120_000)
    command.add_argument("--stop-cycles", type=number, default=1_200_000)
    command.add_argument("--output", default="serenje.ring")
    command.set_defaults(handler=run_command)

    command = commands.add_parser("log", help="decode a ring file")
    command.add_argument("file")
    command.add_argument("--format", choices=("text", "json", "detail"), default="text")
    command.add_argument("--port", type=number)
    command.add_argument("--class", dest="record_class")
    command.set_defaults(handler=log_command, offline=True)

    command = commands.add_parser("stats", help="class counts, latency statistics and histograms")
    command.add_argument("--format", choices=("text", "json"), default="text")
    command.add_argument("--ports", type=port_list)
    command.add_argument("--histograms", action="store_true")
    command.add_argument("--clear", action="store_true")
    command.set_defaults(handler=stats_command)

    command = commands.add_parser("flash", help="field update of the update slot and the boot pointer")
    command.add_argument("update")
    command.add_argument("pointer")
    command.add_argument("--short-image", action="store_true")
    command.add_argument("--restart", action="store_true")
    command.set_defaults(handler=flash_command)

    command = commands.add_parser("reg", help="read or write one register")
    actions = command.add_subparsers(dest="action", required=True)
    action = actions.add_parser("read")
    action.add_argument("address", type=register_address)
    action = actions.add_parser("write")
    action.add_argument("address", type=register_address)
    action.add_argument("value", type=number)
    command.set_defaults(handler=reg_command)

    command = commands.add_parser("reset", help="reset the core or the memory domain")
    command.add_argument("domain", choices=("core", "memory"))
    command.add_argument("--limit-cycles", type=number, default=120_000)
    command.set_defaults(handler=reset_command)
    return parser


def main(argv=None):
    arguments = build_parser().parse_args(argv)
    from .flash import FlashError
    from .image import ImageError
    session = None
    try:
        if getattr(arguments, "offline", False):
            return arguments.handler(arguments)
        session = Session(arguments)
        return arguments.handler(arguments, session)
    except (TransportError, CardError, CommandError, RingError, ScriptError, ImageError, FlashError) as error:
        print(f"serenje: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError) as error:
        print(f"serenje: {error}", file=sys.stderr)
        return 1
    finally:
        if session:
            session.close()
