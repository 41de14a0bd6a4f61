import ctypes
import os
import socket
import struct
import time


class TransportError(Exception):
    pass


class TransportTimeout(TransportError):
    def __init__(self, message, waited_cycles=0, received=b""):
        super().__init__(message)
        self.waited_cycles = waited_cycles
        self.received = received


class CardBusy(TransportError):
    pass


# Sizes of the bridge part's two buffers. The packet layer keeps no more request bytes in flight than the
# host-to-card buffer holds, because a host blocked in a write stops reading, and the card then stalls on a
# full card-to-host buffer without taking the rest of the write.
HOST_TO_CARD_BYTES = 1024
CARD_TO_HOST_BYTES = 1024


class Transport:
    clock_hz = 60_000_000
    allows_short_image = True
    window_bytes = HOST_TO_CARD_BYTES
    trailer_cycles = 256

    def send(self, data):
        raise NotImplementedError

    def receive(self, count, timeout_cycles):
        raise NotImplementedError

    def cycles(self):
        raise NotImplementedError

    def idle(self, cycles):
        pass

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


class SocketTransport(Transport):
    PROTOCOL = 2
    WANT_ANY = 0xFFFFFFFF
    # longest time with a full host-to-card buffer, well above the memory restart of about 12,000 cycles
    # in which the card takes nothing
    WRITE_LIMIT_CYCLES = 65_536

    def __init__(self, path):
        self.path = path
        self.buffer = bytearray()
        self.bench_cycles = 0
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        try:
            self.socket.connect(path)
        except OSError as error:
            self.socket.close()
            raise TransportError(f"cannot connect to the simulated card at {path}: {error.strerror}") from None

        kind = self._exact(1)
        if kind == b"B":
            self.socket.close()
            raise CardBusy(f"the simulated card at {path} is owned by another client")
        if kind != b"H":
            self.socket.close()
            raise TransportError(f"the simulated card at {path} sent {kind!r} instead of its hello")
        version, self.bench_cycles = struct.unpack("<IQ", self._exact(12))
        if version != self.PROTOCOL:
            self.socket.close()
            raise TransportError(f"the simulated card speaks protocol {version}, not {self.PROTOCOL}")
        self.opened_cycles = self.bench_cycles

    def _exact(self, count):
        data = bytearray()
        while len(data) < count:
            try:
                chunk = self.socket.recv(count - len(data))
            except OSError as error:
                raise TransportError(f"simulated card socket: {error.strerror}") from None
            if not chunk:
                raise TransportError("the simulated card closed its socket")
            data += chunk
        return bytes(data)

    def _wait(self, max_cycles, want):
        self._post(struct.pack("<cQI", b"W", max_cycles, want))
        kind = self._exact(1)
        if kind != b"R":
            raise TransportError(f"the simulated card answered a wait with {kind!r}")
        self.bench_cycles, count = struct.unpack("<QI", self._exact(12))
        if count:
            self.buffer += self._exact(count)

    def _post(self, message):
        try:
            self.socket.sendall(message)
        except OSError as error:
            raise TransportError(f"simulated card socket: {error.strerror}") from None

    # the bench takes the bytes as they fit, and stops when none has fitted for limit_cycles
    def write(self, data, limit_cycles):
        self._post(struct.pack("<cQI", b"D", limit_cycles, len(data)) + bytes(data))
        kind = self._exact(1)
        if kind != b"T":
            raise TransportError(f"the simulated card answered a write with {kind!r}")
        self.bench_cycles, taken = struct.unpack("<QI", self._exact(12))
        return taken

    def send(self, data):
        taken = self.write(data, self.WRITE_LIMIT_CYCLES)
        if taken < len(data):
            raise TransportTimeout(f"the host-to-card buffer stayed full for {self.WRITE_LIMIT_CYCLES} bridge cycles"
                                   f" with {len(data) - taken} of {len(data)} bytes left to write",
                                   self.WRITE_LIMIT_CYCLES)

    def purge(self):
        self._post(b"P")
        kind = self._exact(1)
        if kind != b"P":
            raise TransportError(f"the simulated card answered a purge with {kind!r}")
        (self.bench_cycles,) = struct.unpack("<Q", self._exact(8))

    def receive(self, count, timeout_cycles):
        start = self.bench_cycles
        while len(self.buffer) < count:
            waited = self.bench_cycles - start
            if waited >= timeout_cycles:
                received = bytes(self.buffer)
                self.buffer.clear()
                raise TransportTimeout(f"{len(received)} of {count} bytes from the card in {waited} bridge cycles",
                                       waited, received)
            self._wait(timeout_cycles - waited, count - len(self.buffer))
        data = bytes(self.buffer[:count])
        del self.buffer[:count]
        return data

    def cycles(self):
        return self.bench_cycles

    def idle(self, cycles):
        self._wait(cycles, self.WANT_ANY)

    def control(self, text):
        data = text.encode("ascii")
        self._post(struct.pack("<cI", b"C", len(data)) + data)
        kind = self._exact(1)
        if kind != b"K":
            raise TransportError(f"the simulated card answered a control command with {kind!r}")
        (count,) = struct.unpack("<I", self._exact(4))
        return self._exact(count).decode("ascii", "replace")

    def close(self):
        self.socket.close()


class UsbTransport(Transport):
    allows_short_image = False
    LIBRARY = "libftdi1.so.2"
    INTERFACE_A = 1
    BITMODE_RESET = 0x00
    BITMODE_SYNCFF = 0x40
    # the part's shortest latency timer, so that a tail of a read that fills no packet waits least
    LATENCY_MS = 1
    # Each read transfer asks for eight packets. A transfer ends when it is full or when a short packet comes,
    # and the part sends a short packet only at a latency-timer expiry, so a transfer larger than the stream
    # in flight waits for one.
    READ_CHUNK = 4096
    WRITE_CHUNK = 4096

    def __init__(self, serial=None, vendor=0x0403, product=0x6014, latency_ms=LATENCY_MS, library=None):
        path = library or os.environ.get("SERENJE_FTDI_LIBRARY") or self.LIBRARY
        try:
            self.library = ctypes.CDLL(path)
        except OSError as error:
            raise TransportError(f"cannot load {path}: {error}") from None
        library = self.library
        library.ftdi_new.restype = ctypes.c_void_p
        library.ftdi_get_error_string.restype = ctypes.c_char_p
        for name in ("ftdi_get_error_string", "ftdi_free", "ftdi_usb_close", "ftdi_tcioflush"):
            getattr(library, name).argtypes = [ctypes.c_void_p]
        library.ftdi_set_interface.argtypes = [ctypes.c_void_p, ctypes.c_int]
        library.ftdi_usb_open_desc.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.c_char_p,
                                               ctypes.c_char_p]
        library.ftdi_set_bitmode.argtypes = [ctypes.c_void_p, ctypes.c_ubyte, ctypes.c_ubyte]
        library.ftdi_set_latency_timer.argtypes = [ctypes.c_void_p, ctypes.c_ubyte]
        library.ftdi_setflowctrl.argtypes = [ctypes.c_void_p, ctypes.c_int]
        for name in ("ftdi_read_data", "ftdi_write_data"):
            getattr(library, name).argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int]
        for name in ("ftdi_read_data_set_chunksize", "ftdi_write_data_set_chunksize"):
            getattr(library, name).argtypes = [ctypes.c_void_p, ctypes.c_uint]

        # a stand-in for the simulated card gives the bench's bridge cycles as the clock
        self.standin = hasattr(library, "serenje_standin_cycles")
        if self.standin:
            library.serenje_standin_cycles.restype = ctypes.c_longlong
            library.serenje_standin_cycles.argtypes = [ctypes.c_void_p]
            library.serenje_standin_idle.argtypes = [ctypes.c_void_p, ctypes.c_longlong]
            library.serenje_standin_control.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_char_p,
                                                        ctypes.c_int]
            self.allows_short_image = True

        self.context = library.ftdi_new()
        if not self.context:
            raise TransportError("ftdi_new failed")
        self.buffer = bytearray()
        self.space = ctypes.create_string_buffer(self.READ_CHUNK)
        self.latency_cycles = latency_ms * self.clock_hz // 1000
        description = f"USB bridge {vendor:04x}:{product:04x}" + (f" serial {serial}" if serial else "")
        try:
            self._call("ftdi_set_interface", library.ftdi_set_interface(self.context, self.INTERFACE_A))
            self._call(f"open {description}", library.ftdi_usb_open_desc(
                self.context, vendor, product, None, serial.encode() if serial else None))
            self._call("bit mode reset", library.ftdi_set_bitmode(self.context, 0xFF, self.BITMODE_RESET))
            self._call("sync FIFO mode", library.ftdi_set_bitmode(self.context, 0xFF, self.BITMODE_SYNCFF))
            self._call("latency timer", library.ftdi_set_latency_timer(self.context, latency_ms))
            self._call("read chunk", library.ftdi_read_data_set_chunksize(self.context, self.READ_CHUNK))
            self._call("write chunk", library.ftdi_write_data_set_chunksize(self.context, self.WRITE_CHUNK))
            # RTS/CTS flow control is required for the synchronous FIFO mode
            self._call("flow control", library.ftdi_setflowctrl(self.context, 0x0100))
            self._call("flush", library.ftdi_tcioflush(self.context))
        except TransportError:
            library.ftdi_free(self.context)
            self.context = None
            raise
        self.opened = time.monotonic()

    def _call(self, what, result):
        if result < 0:
            message = self.library.ftdi_get_error_string(self.context) or b""
            raise TransportError(f"USB bridge: {what} failed ({result}: {message.decode(errors='replace')})")
        return result

    def cycles(self):
        if self.standin:
            return self.library.serenje_standin_cycles(self.context)
        return int((time.monotonic() - self.opened) * self.clock_hz)

    # The packet layer keeps the request bytes in flight within window_bytes, so a write never waits on a card
    # that is stalled by its own unread responses.
    def send(self, data):
        data = bytes(data)
        self._call("write", self.library.ftdi_write_data(self.context, data, len(data)))

    # Only the bytes still expected are asked for, because a read of more ends only at the part's next
    # latency-timer expiry. Bytes that the card sent within its limit can wait in the part for one expiry
    # more, and the host can be descheduled for longer than a limit, so a wait ends only when a read past
    # the limit comes back empty, which the part makes happen at an expiry.
    def receive(self, count, timeout_cycles):
        start = self.cycles()
        while len(self.buffer) < count:
            want = min(count - len(self.buffer), self.READ_CHUNK)
            got = self._call("read", self.library.ftdi_read_data(self.context, self.space, want))
            self.buffer += self.space.raw[:got]
            waited = self.cycles() - start
            if got == 0 and waited >= timeout_cycles:
                received = bytes(self.buffer)
                self.buffer.clear()
                raise TransportTimeout(f"{len(received)} of {count} bytes from the card in {waited} bridge cycles",
                                       waited, received)
        data = bytes(self.buffer[:count])
        del self.buffer[:count]
        return data

    def idle(self, cycles):
        if self.standin:
            self._call("idle", self.library.serenje_standin_idle(self.context, cycles))
            return
        end = self.cycles() + cycles
        while self.cycles() < end:
            time.sleep(min(0.001, max(0.0, (end - self.cycles()) / self.clock_hz)))

    def control(self, text):
        if not self.standin:
            raise TransportError("bench control commands need the stand-in library")
        answer = ctypes.create_string_buffer(65536)
        self._call("bench control", self.library.serenje_standin_control(self.context, text.encode("ascii"), answer,
                                                                          len(answer)))
        return answer.value.decode("ascii", "replace")

    def close(self):
        if self.context:
            self.library.ftdi_usb_close(self.context)
            self.library.ftdi_free(self.context)
            self.context = None


def open_transport(socket_path=None, usb=False, serial=None, usb_id=None):
    if usb:
        vendor, product = usb_id if usb_id else (0x0403, 0x6014)
        return UsbTransport(serial, vendor, product)
    path = socket_path or os.environ.get("SERENJE_SOCKET")
    if not path:
        raise TransportError("no card given: use --socket PATH, SERENJE_SOCKET or --usb")
    return SocketTransport(path)
