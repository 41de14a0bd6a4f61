import json
import os
import shutil
import signal
import socket
import struct
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
WALL_LIMIT = int(os.environ.get("HOST_TEST_WALL_LIMIT", "3600"))
PACKAGE = os.environ.get("SERENJE_PYTHONPATH", os.path.join(ROOT, "host"))
WORK = os.environ.get("HOST_TEST_WORK", os.path.join(ROOT, "build", "host-e2e"))
# the USB transport runs against the bench through the libftdi1 stand-in that tests/host/run builds
TRANSPORT = os.environ.get("HOST_TEST_TRANSPORT", "socket")
STANDIN = os.environ.get("SERENJE_FTDI_LIBRARY", os.path.join(WORK, "libftdi1-standin.so"))
# A MEM_READ that ends a call waits one latency-timer expiry of 1 ms for a trailing 0xEE 0x04 on USB, and
# the readback of each script that load makes is one, so the bench gets that much more card time.
USB_EXTRA_US = 8000
CLASSES = ["TRACE", "UNEXPECTED_TAG", "DUPLICATE", "STALE_EPOCH", "GAP_OVERRUN", "ORDER", "MISCOMPARE", "BAD_STATUS",
           "LATE", "TIMEOUT", "RETRAIN", "REPAIR_FAILED", "MALFORMED", "MARK"]


# the tests that call the package's layers directly import it from the same place as the command
sys.path.insert(0, PACKAGE)


class TestFailure(Exception):
    pass


class Session:
    """one simulated card and the program's commands against it"""

    def __init__(self, name, configuration, case, limit_us, plusargs=()):
        self.name = name
        self.configuration = configuration
        self.work = os.path.join(WORK, f"{name}-{configuration}" + ("-usb" if TRANSPORT == "usb" else ""))
        shutil.rmtree(self.work, ignore_errors=True)
        os.makedirs(self.work)
        bench = os.environ.get("HOST_BENCH_" + configuration.upper(),
                               os.path.join(ROOT, "build", f"host-bench-{configuration}"))
        self.simulator = os.path.join(bench, "top", "sim")

        # unix socket paths are limited to 107 bytes, so the socket lives in /tmp
        self.socket_folder = tempfile.mkdtemp(prefix="serenje-")
        self.socket_path = os.path.join(self.socket_folder, "card.sock")
        if TRANSPORT == "usb":
            limit_us += USB_EXTRA_US
        self.arguments = [self.simulator, "+test=host_driven", f"+host_socket={self.socket_path}",
                          f"+host_case={case}", f"+limit_us={limit_us}", *plusargs]
        self.failures = []
        self.full_cycles = None
        self.process = None
        self.commands = 0
        self.link = None

    def path(self, name):
        return os.path.join(self.work, name)

    def start(self):
        if not os.access(self.simulator, os.X_OK):
            raise TestFailure(f"no bench at {self.simulator}")
        self.log = open(self.path("simulation.log"), "w")
        self.process = subprocess.Popen(self.arguments, stdout=self.log, stderr=subprocess.STDOUT, cwd=ROOT)
        limit = time.monotonic() + 60
        while not os.path.exists(self.socket_path):
            if self.process.poll() is not None or time.monotonic() > limit:
                raise TestFailure(f"the bench did not open {self.socket_path}, log {self.path('simulation.log')}")
            time.sleep(0.05)
        return self

    def serenje(self, *arguments, output=None, expect_status=0):
        """runs the command as a lab would, with its output kept in the work folder"""
        self.commands += 1
        output = output or self.path(f"command{self.commands}.txt")
        environment = dict(os.environ, PYTHONPATH=PACKAGE)
        if TRANSPORT == "usb":
            environment.update(SERENJE_SOCKET=self.socket_path, SERENJE_FTDI_LIBRARY=STANDIN)
            command = [sys.executable, "-m", "serenje", "--usb", *arguments]
        else:
            command = [sys.executable, "-m", "serenje", "--socket", self.socket_path, *arguments]
        with open(output, "w") as stdout, open(output + ".stderr", "w") as stderr:
            try:
                status = subprocess.run(command, stdout=stdout, stderr=stderr, env=environment, cwd=ROOT,
                                        timeout=WALL_LIMIT).returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        if status != expect_status:
            with open(output + ".stderr") as stderr:
                tail = stderr.read().strip().splitlines()[-3:]
            self.failures.append(f"serenje {' '.join(arguments)}: status {status}, expected {expect_status}"
                                 + "".join(f"\n    {line}" for line in tail))
        return output

    def card(self, timeout_cycles=None):
        """the package's packet layer on its own socket transport, which owns the card until closed"""
        from serenje.packets import Card
        from serenje.transport import SocketTransport, UsbTransport
        if TRANSPORT == "usb":
            os.environ["SERENJE_SOCKET"] = self.socket_path
            self.link = UsbTransport(library=STANDIN)
        else:
            self.link = SocketTransport(self.socket_path)
        return Card(self.link, timeout_cycles)

    def close_card(self):
        if self.link is not None:
            self.link.close()
            self.link = None

    def control(self, text):
        if self.link is not None:
            return self.link.control(text)
        with socket.socket(socket.AF_UNIX, socket.SOCK_STREAM) as link:
            link.settimeout(WALL_LIMIT)
            link.connect(self.socket_path)

            def exact(count):
                data = b""
                while len(data) < count:
                    chunk = link.recv(count - len(data))
                    if not chunk:
                        raise TestFailure("the bench closed the socket")
                    data += chunk
                return data

            if exact(1) != b"H":
                raise TestFailure("no hello from the bench")
            exact(12)
            payload = text.encode("ascii")
            link.sendall(b"C" + struct.pack("<I", len(payload)) + payload)
            if exact(1) != b"K":
                raise TestFailure("the bench did not answer a control command")
            return exact(struct.unpack("<I", exact(4))[0]).decode("ascii")

    def status(self):
        text = self.control("status")
        with open(self.path("status.txt"), "w") as output:
            output.write(text + "\n")
        return dict(item.split("=", 1) for item in text.split() if "=" in item)

    def book(self, raw):
        with open(raw + ".json") as source:
            return json.load(source)

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        return condition

    def judge(self, raw, histograms=False):
        """the bench compares the decoded records, the statistics and the bookkeeping with its own"""
        # PORT_FRAMES counts idle frames, so it is compared once every link is down
        for port in range(4):
            self.serenje("reg", "write", f"PORT_CONTROL:{port}", "0", output=self.path(f"link_down{port}.txt"))
        records = self.serenje("log", raw, "--format", "text", output=self.path("records.txt"))
        self.compare_formats(records, self.serenje("log", raw, "--format", "json", output=self.path("records.json")))
        statistics = self.statistics(histograms)
        book = self.flatten_book(raw + ".json")
        answer = self.control(f"judge records={records} stats={statistics} book={book}")
        with open(self.path("judge.txt"), "w") as output:
            output.write(answer + "\n")
        if not answer.startswith("PASS"):
            self.failures.append(f"judge: {answer}")
        return answer

    def compare_formats(self, text_path, json_path):
        """the JSON records must carry the same fields as the text ones, which the bench judges"""
        names = ["port", "primary", "op", "tag", "gen", "id", "epoch", "offset", "time", "detail_a", "detail_b"]
        keys = ["port", "primary", "op", "tag", "gen", "id", "epoch", "offset", "time_stamp", "detail_a", "detail_b"]
        with open(text_path) as text, open(json_path) as lines:
            text_lines = [line.split() for line in text if line.strip()]
            json_lines = [line for line in lines if line.strip()]
        if len(text_lines) != len(json_lines):
            self.failures.append(f"{len(text_lines)} text records and {len(json_lines)} JSON records")
            return
        for number, (fields, line) in enumerate(zip(text_lines, json_lines)):
            try:
                record = json.loads(line)
                values = dict(field.split("=", 1) for field in fields[2:])
                same = (record["index"] == int(fields[0]) and record["class"] == fields[1]
                        and CLASSES[record["code"]] == fields[1]
                        and all(record[key] == int(values[name], 0) for name, key in zip(names, keys)))
            except (ValueError, KeyError, TypeError, IndexError) as error:
                self.failures.append(f"record line {number + 1}: {type(error).__name__} {error}")
                return
            if not same:
                self.failures.append(f"record line {number + 1}: text {' '.join(fields)} and JSON {line.strip()} differ")
                return

    def statistics(self, histograms=False):
        arguments = ["stats", "--format", "text"]
        if histograms:
            arguments.append("--histograms")
        return self.serenje(*arguments, output=self.path("statistics.txt"))

    def flatten_book(self, path):
        flat = self.path("book.txt")
        try:
            with open(path) as source:
                book = json.load(source)
        except (OSError, ValueError) as error:
            self.failures.append(f"bookkeeping {path}: {error}")
            book = {}
        with open(flat, "w") as output:
            for key, value in book.items():
                if key == "gaps":
                    for first, count in value:
                        output.write(f"gap {first} {count}\n")
                elif key == "port_log_dropped":
                    output.write("port_log_dropped " + " ".join(str(v) for v in value) + "\n")
                elif isinstance(value, (int, str)) and not isinstance(value, bool):
                    output.write(f"{key} {value}\n")
        return flat

    def finish(self):
        """ends the simulation and takes its verdict"""
        if self.process is None:
            return
        self.close_card()
        try:
            self.control("finish")
            self.process.wait(timeout=600)
        except (OSError, TestFailure, subprocess.TimeoutExpired) as error:
            self.failures.append(f"finish: {error}")
        if self.process.poll() is None:
            self.process.send_signal(signal.SIGTERM)
            self.process.wait()
        self.log.close()
        with open(self.path("simulation.log")) as source:
            text = source.read()
        lines = text.splitlines()
        if self.process.returncode != 0 or "PASS host_driven" not in lines or "1 passed, 0 failed" not in lines:
            errors = [line for line in lines if "ERROR" in line or "%Error" in line or "MISS" in line]
            self.failures.append(f"bench: status {self.process.returncode}, log {self.path('simulation.log')}"
                                 + "".join(f"\n    {line}" for line in errors[:12]))
        elif "%Error" in text:
            self.failures.append(f"bench: %Error in {self.path('simulation.log')}")
        for line in lines:
            if line.startswith("[host_driven] host-to-card buffer full for"):
                self.full_cycles = int(line.split()[-3])
            if line.startswith("- Verilator: $finish at"):
                with open(self.path("time.txt"), "w") as output:
                    output.write(line[2:] + "\n")
        shutil.rmtree(self.socket_folder, ignore_errors=True)
        self.process = None


def answer_fields(answer):
    fields = {}
    for token in answer.split()[1:]:
        name, _, value = token.partition("=")
        fields[name] = value
    return fields


def main(test):
    """each test file calls this with its own function of (session factory, configuration)"""
    configuration = sys.argv[1] if len(sys.argv) > 1 else "upgrade"
    name = os.path.splitext(os.path.basename(sys.modules["__main__"].__file__))[0]
    title = name + ("@usb" if TRANSPORT == "usb" else "")
    sessions = []

    def session(case, limit_us, plusargs=(), label=None):
        made = Session(label or name, configuration, case, limit_us, plusargs).start()
        sessions.append(made)
        return made

    started = time.monotonic()
    failures = []
    try:
        test(session, configuration)
    except TestFailure as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"{type(error).__name__}: {error}")
    finally:
        for made in sessions:
            made.finish()
            failures += [f"{made.name}: {text}" for text in made.failures]
    wall = time.monotonic() - started
    full = sum(made.full_cycles or 0 for made in sessions)
    summary = f"{wall:.0f} s, host-to-card buffer full for {full} bridge cycles"
    if failures:
        print(f"FAIL {title} {configuration} ({summary})")
        for text in failures:
            print("    " + text.replace("\n", "\n    "))
        sys.exit(1)
    print(f"PASS {title} {configuration} ({summary})")
