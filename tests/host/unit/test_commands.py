import json
import re
import struct
import unittest

from common import build_folder
from lab_card import (LabCard, PORT_CONTROL, PORT_OUTSTANDING_LIMIT, PORT_QUARANTINE, PORT_SAMPLE_SHIFT,
                      PORT_SCRIPT_BASE, PORT_TIMEOUT, PORT_TRIGGER_MASK, REG_CONTROL, REG_ID, REG_LOG_CONTROL,
                      REG_LOG_POST_COUNT, REG_LOG_RING_SIZE, REG_MEM_STATUS, VERSION_RELEASE_1_0,
                      VERSION_UPGRADE, port_address, serenje)

CLASS_NAMES = ["TRACE", "UNEXPECTED_TAG", "DUPLICATE", "STALE_EPOCH", "GAP_OVERRUN", "ORDER", "MISCOMPARE",
               "BAD_STATUS", "LATE", "TIMEOUT", "RETRAIN", "REPAIR_FAILED", "MALFORMED", "MARK"]

SCRIPT = """port 0 base 0x1000
read count=32 length=3 id=4 ids=4 base=0x10000 stride=4 seed=0x5eed0100
end

port 2 base 0x2000
write count=8 length=0 id=1 ids=1 mode=random gap=5 base=0x300 stride=0xff seed=7  # one id
end
"""

# words of SCRIPT by the specification's descriptor table
SCRIPT_WORDS = {
    0: (0x1000, [0x1343_0000, 32, 0x10000, 4, 0x5EED_0100, 0, 0, 0] + [0] * 8),
    2: (0x2000, [0x2010_4005, 8, 0x300, 0xFF, 7, 0, 0, 0] + [0] * 8),
}


def folder(test):
    path = build_folder() / "commands" / test.id().rsplit(".", 1)[-1]
    path.mkdir(parents=True, exist_ok=True)
    return path


def script_file(test, text=SCRIPT):
    path = folder(test) / "lab.script"
    path.write_text(text)
    return path


def position(lab, kind, address, predicate=lambda value: True):
    found = lab.first(kind, address, predicate)
    return len(lab.trace_log) if found is None else found


class Info(unittest.TestCase):
    def test_field_upgrade(self):
        status, output, errors = serenje(LabCard(), "info")
        self.assertEqual(status, 0, errors)
        self.assertRegex(output, r"(?i)0x0*2_?0201\b")
        self.assertNotIn("golden", output.lower())

    def test_fallback_to_the_golden_image(self):
        status, output, errors = serenje(LabCard(version=VERSION_RELEASE_1_0, boot=1), "info")
        self.assertEqual(status, 0, errors)
        self.assertIn("golden", output.lower())
        self.assertRegex(output, r"(?i)0x0*1_?0000\b")

    def test_json(self):
        lab = LabCard(boot=1)
        lab.boot = 3
        status, output, errors = serenje(lab, "info", "--json")
        self.assertEqual(status, 0, errors)
        found = json.loads(output)

        def values(item):
            if isinstance(item, dict):
                for value in item.values():
                    yield from values(value)
            elif isinstance(item, list):
                for value in item:
                    yield from values(value)
            else:
                yield item

        everything = list(values(found))
        self.assertIn(VERSION_UPGRADE, everything)
        self.assertIn(3, everything, "REG_BOOT missing")


class Load(unittest.TestCase):
    def test_words_and_script_base(self):
        lab = LabCard()
        status, output, errors = serenje(lab, "load", script_file(self))
        self.assertEqual(status, 0, output + errors)
        for port, (base, words) in SCRIPT_WORDS.items():
            self.assertEqual([lab.memory.get(base + i) for i in range(len(words))], words, "port %d" % port)
            self.assertEqual(lab.ports[port].settings[PORT_SCRIPT_BASE], base)
        self.assertEqual(lab.ports[1].settings[PORT_SCRIPT_BASE], 0)
        read = lab.first("MEM_READ", 0x1000)
        self.assertIsNotNone(read, "port 0's words were not read back")
        self.assertLess(lab.first("MEM_WRITE", 0x1000), read)

    def test_read_back_mismatch_fails(self):
        lab = LabCard()
        lab.lost_writes.add(0x2004)
        status, output, errors = serenje(lab, "load", script_file(self))
        self.assertEqual(status, 1, output)
        self.assertTrue(errors.strip())

    def test_bad_script_writes_nothing(self):
        lab = LabCard()
        path = script_file(self, "port 0 base 0x1000\nread count=4 colour=7\nend\n")
        status, output, errors = serenje(lab, "load", path)
        self.assertEqual(status, 1, output)
        self.assertRegex(errors, r"lab\.script:2\b")
        self.assertEqual(lab.memory, {})


class Run(unittest.TestCase):
    def run_lab(self, lab, *options, expect=0):
        path = folder(self) / "out.ring"
        status, output, errors = serenje(lab, "run", "--output", path, *options)
        self.assertEqual(status, expect, output + errors)
        self.output = output
        return path

    def quick(self, lab, ports=range(4)):
        for number in ports:
            lab.ports[number].events = 50
        return lab

    def test_defaults_in_the_field_upgrade(self):
        lab = self.quick(LabCard())
        path = self.run_lab(lab, "--ports", "0-3")
        for port in lab.ports:
            self.assertEqual(port.settings[PORT_OUTSTANDING_LIMIT], 160)
            self.assertEqual(port.settings[PORT_TIMEOUT], 1_500)
            self.assertEqual(port.settings[PORT_QUARANTINE], 3_000)
            self.assertEqual(port.settings[PORT_SAMPLE_SHIFT], 6)
            self.assertEqual(port.starts, 1)
            self.assertFalse(any(value & 0x10 for value in lab.writes_to(port_address(port.number, PORT_CONTROL))))
        self.assertEqual(lab.writes_to(REG_LOG_RING_SIZE), [21])
        clears = [value for value in lab.writes_to(REG_LOG_CONTROL) if value & 4]
        self.assertEqual(len(clears), 1)
        self.assertEqual(clears[0] & 0x32, 0x20, "the clear is joint, in overwrite mode and not armed")
        self.assertFalse(any(value & 4 for value in lab.writes_to(REG_CONTROL)))
        book = json.loads(path.with_name("out.ring.json").read_text())
        self.assertEqual((book["ring_size"], book["mode"], book["version"]), (21, "overwrite", VERSION_UPGRADE))
        for key in ("read", "overwritten", "written"):
            self.assertIn(str(book[key]), self.output)

    def test_defaults_in_the_release_1_0_configuration(self):
        lab = self.quick(LabCard(version=VERSION_RELEASE_1_0), [0])
        self.run_lab(lab, "--ports", "0")
        self.assertEqual(lab.ports[0].settings[PORT_OUTSTANDING_LIMIT], 128)
        statistics_clear = position(lab, "REG_WRITE", REG_CONTROL, lambda value: value & 4)
        log_clear = position(lab, "REG_WRITE", REG_LOG_CONTROL, lambda value: value & 4)
        self.assertLess(statistics_clear, len(lab.trace_log), "no statistics clear")
        self.assertLess(log_clear, len(lab.trace_log), "no log clear")
        self.assertFalse(any(value & 0x20 for value in lab.writes_to(REG_LOG_CONTROL)))
        self.assertEqual([port.starts for port in lab.ports], [1, 0, 0, 0])

    def test_settings_and_ports(self):
        lab = self.quick(LabCard(), [1, 3])
        self.run_lab(lab, "--ports", "1,3", "--outstanding", 77, "--timeout", 2_222, "--quarantine", 3_333,
                     "--sample-shift", 3, "--trace")
        for port in lab.ports:
            chosen = port.number in (1, 3)
            self.assertEqual(port.starts, int(chosen))
            self.assertEqual(port.settings[PORT_OUTSTANDING_LIMIT], 77 if chosen else 128)
            self.assertEqual(port.settings[PORT_TIMEOUT], 2_222 if chosen else 1_500)
            self.assertEqual(port.settings[PORT_QUARANTINE], 3_333 if chosen else 3_000)
            self.assertEqual(port.settings[PORT_SAMPLE_SHIFT], 3 if chosen else 6)
            starts = [value for value in lab.writes_to(port_address(port.number, PORT_CONTROL)) if value & 2]
            self.assertTrue(all(value & 0x10 for value in starts))

    def test_order_of_set_up(self):
        lab = self.quick(LabCard(), [0])
        self.run_lab(lab, "--ports", "0", "--ring-size", 12)
        control = port_address(0, PORT_CONTROL)
        enable = position(lab, "REG_WRITE", control, lambda value: value & 1)
        start = position(lab, "REG_WRITE", control, lambda value: value & 2)
        size = position(lab, "REG_WRITE", REG_LOG_RING_SIZE)
        clear = position(lab, "REG_WRITE", REG_LOG_CONTROL, lambda value: value & 4)
        setting = position(lab, "REG_WRITE", port_address(0, PORT_TIMEOUT))
        self.assertLess(setting, enable)
        self.assertLess(enable, start)
        self.assertLess(size, clear)
        self.assertLess(clear, start)
        self.assertEqual(lab.ports[0].starts, 1, "started before link_up")
        self.assertEqual(lab.clears[0][2], 12)

    def test_trigger(self):
        lab = self.quick(LabCard(), [0, 1])
        self.run_lab(lab, "--ports", "0,1", "--trigger-mask", 0x240, "--post-count", 5_000)
        self.assertEqual([port.settings[PORT_TRIGGER_MASK] for port in lab.ports[:2]], [0x240] * 2)
        self.assertEqual(lab.writes_to(REG_LOG_POST_COUNT), [5_000])
        self.assertTrue(any(value & 2 for value in lab.writes_to(REG_LOG_CONTROL)), "trigger not armed")

    def test_script_chooses_the_ports(self):
        lab = self.quick(LabCard(), [0, 2])
        self.run_lab(lab, "--script", script_file(self))
        self.assertEqual([port.starts for port in lab.ports], [1, 0, 1, 0])
        self.assertEqual(lab.memory.get(0x2000), 0x2010_4005)

        lab = self.quick(LabCard(), [2])
        self.run_lab(lab, "--script", script_file(self), "--ports", "2")
        self.assertEqual([port.starts for port in lab.ports], [0, 0, 1, 0])

    def test_duration(self):
        lab = LabCard()
        lab.ports[0].events = 5_000
        self.run_lab(lab, "--ports", "0", "--duration-cycles", 40_000)
        port = lab.ports[0]
        self.assertEqual(port.stops, 1)
        self.assertGreaterEqual(port.stop_at - port.started_at, 40_000)
        self.assertLess(port.stop_at - port.started_at, 60_000)
        self.assertFalse(port.running)

    def test_link_limit(self):
        lab = LabCard()
        lab.ports[0].link_delay = None
        self.run_lab(lab, "--ports", "0", "--link-cycles", 30_000, expect=1)
        enabled = lab.ports[0].enabled_at
        self.assertGreaterEqual(lab.now - enabled, 30_000)
        self.assertLess(lab.now - enabled, 45_000)
        self.assertEqual(lab.ports[0].starts, 0)

    def test_stop_limit(self):
        lab = LabCard()
        lab.ports[0].events = 5_000
        lab.ports[0].never_stops = True
        self.run_lab(lab, "--ports", "0", "--duration-cycles", 20_000, "--stop-cycles", 50_000, expect=1)
        self.assertGreaterEqual(lab.now - lab.ports[0].stop_at, 50_000)
        self.assertLess(lab.now - lab.ports[0].stop_at, 80_000)


def record(code, port=0, primary=0, op=0, tag=0, gen=0, identifier=0, epoch=0, offset=0, time=0,
           detail_a=0, detail_b=0):
    word0 = (code << 28 | port << 26 | primary << 25 | op << 24 | tag << 16 | gen << 12 | identifier << 8
             | epoch << 4 | offset)
    return struct.pack("<4I", word0, time, detail_a, detail_b)


RECORDS = [
    record(13, time=50, detail_a=3),
    record(6, port=2, primary=1, op=1, tag=0xA5, gen=3, identifier=9, epoch=4, offset=2, time=123_456,
           detail_a=0xDEAD_BEEF, detail_b=0x0123_4567),
    record(0, port=1, tag=7, identifier=2, time=123_500, detail_a=0x10_0040, detail_b=88),
    record(9, port=2, primary=1, tag=8, time=124_000, detail_a=0x20_0000, detail_b=1_500),
    record(6, port=3, primary=1, tag=9, time=124_100, detail_a=1, detail_b=2),
]
FIRST_INDEX = 4_096


class Log(unittest.TestCase):
    def setUp(self):
        path = folder(self) / "lab.ring"
        path.write_bytes(b"".join(RECORDS))
        book = {"version": VERSION_UPGRADE, "boot": 0, "ring_size": 10, "mode": "overwrite",
                "first_index": FIRST_INDEX, "written": FIRST_INDEX + len(RECORDS), "read": len(RECORDS),
                "overwritten": FIRST_INDEX, "gaps": [[0, FIRST_INDEX]], "overrun": FIRST_INDEX, "log_dropped": 0,
                "port_log_dropped": [0, 0, 0, 0], "start_cycles": 0, "end_cycles": 1, "recoveries": [],
                "complete": True}
        path.with_name("lab.ring.json").write_text(json.dumps(book))
        self.path = path

    def log(self, *options):
        status, output, errors = serenje(None, "log", self.path, *options)
        self.assertEqual(status, 0, errors)
        return output.splitlines()

    def test_text(self):
        lines = self.log()
        self.assertEqual(len(lines), len(RECORDS))
        self.assertEqual(lines[1].lower(), "4097 miscompare port=2 primary=1 op=1 tag=165 gen=3 id=9 epoch=4 "
                         "offset=2 time=123456 detail_a=0xdeadbeef detail_b=0x01234567")
        self.assertTrue(lines[0].startswith("4096 MARK "))

    def test_json(self):
        lines = self.log("--format", "json")
        objects = [json.loads(line) for line in lines]
        self.assertEqual(set(objects[1]), {"index", "class", "code", "port", "primary", "op", "tag", "gen", "id",
                                           "epoch", "offset", "time_stamp", "detail_a", "detail_b"})
        self.assertEqual(objects[1], {"index": 4097, "class": "MISCOMPARE", "code": 6, "port": 2, "primary": 1,
                                      "op": 1, "tag": 165, "gen": 3, "id": 9, "epoch": 4, "offset": 2,
                                      "time_stamp": 123_456, "detail_a": 0xDEAD_BEEF, "detail_b": 0x0123_4567})
        self.assertEqual([item["index"] for item in objects], list(range(FIRST_INDEX, FIRST_INDEX + 5)))

    def test_detail(self):
        plain, detail = self.log(), self.log("--format", "detail")
        for short, long in zip(plain, detail):
            self.assertTrue(long.startswith(short), long)
        self.assertGreater(len(detail[3]), len(plain[3]))

    def test_filters(self):
        self.assertEqual([line.split()[0] for line in self.log("--port", 2)], ["4097", "4099"])
        self.assertEqual([line.split()[0] for line in self.log("--class", "MISCOMPARE")], ["4097", "4100"])
        self.assertEqual([line.split()[0] for line in self.log("--port", 3, "--class", "MISCOMPARE")], ["4100"])


def statistics_lines(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"port (\d) (\w+) (.*)$", line)
        if match:
            values = tuple(int(value, 0) for value in match.group(3).split())
            found.setdefault((int(match.group(1)), match.group(2)), []).append(values)
    return found


class Stats(unittest.TestCase):
    def lab(self, version=VERSION_UPGRADE):
        lab = LabCard(version=version)
        for port in lab.ports:
            port.class_counts = [100 * port.number + code for code in range(13)] + [0, 0, 0]
            lab.statistics[(port.number, 0x024)] = 5_000 + port.number
            lab.statistics[(port.number, 0x140)] = 70 + port.number
        return lab

    def test_text(self):
        lab = self.lab()
        status, output, errors = serenje(lab, "stats")
        self.assertEqual(status, 0, errors)
        found = statistics_lines(output)
        for number in range(4):
            self.assertEqual(found[(number, "issued")], [(5_000 + number,)])
            self.assertEqual(found[(number, "statistics_lost")], [(70 + number,)])
            self.assertEqual(found[(number, "class")],
                             [(code, 100 * number + code if code < 13 else 0) for code in range(16)])
            rows = found[(number, "latency")]
            self.assertEqual(len(rows), 32)
            for identifier, op, low, high, total, count in rows:
                index = 2 * identifier + op
                low_word, high_word = lab.latency_sum(number, index)
                self.assertEqual(total, high_word << 32 | low_word, "sum of port %d set %d" % (number, index))
                self.assertEqual((low, high, count), (lab.latency_min(number, index), 500 + index, 10 + index))
            self.assertNotIn((number, "histogram"), found)
        self.assertEqual(found[(3, "latency")][-1][2], 0xFFFF_FFFF)

    def test_ports_and_json(self):
        lab = self.lab()
        status, output, errors = serenje(lab, "stats", "--ports", "1,2", "--format", "json")
        self.assertEqual(status, 0, errors)
        objects = [json.loads(line) for line in output.splitlines() if line.strip()] if "\n{" in output \
            else json.loads(output)
        objects = objects if isinstance(objects, list) else [objects]
        self.assertEqual([item["port"] for item in objects], [1, 2])
        self.assertEqual(objects[0]["issued"], 5_001)
        self.assertEqual([list(row) for row in objects[1]["class"]][6], [6, 206])
        self.assertFalse(any(address >= 0x1000 and address < 0x2000 or address >= 0x4000
                             for _, kind, address, _ in lab.trace_log if kind == "REG_READ"))

    def test_histograms(self):
        lab = self.lab()
        lab.histogram_control = [0x0002_0003] * 4
        status, output, errors = serenje(lab, "stats", "--ports", "2", "--histograms")
        self.assertEqual(status, 0, errors)
        found = statistics_lines(output)
        self.assertEqual(found[(2, "histogram")], [(b, (2 << 20) + 3 * b + 1) for b in range(512)])

    def test_histograms_refused_in_the_release_1_0_configuration(self):
        status, output, errors = serenje(self.lab(VERSION_RELEASE_1_0), "stats", "--histograms")
        self.assertEqual(status, 1, output)

    def test_clear_after_reading(self):
        lab = self.lab()
        status, output, errors = serenje(lab, "stats", "--ports", "0", "--clear")
        self.assertEqual(status, 0, errors)
        clear = position(lab, "REG_WRITE", REG_CONTROL, lambda value: value & 4)
        self.assertLess(clear, len(lab.trace_log), "no statistics clear")
        last_read = max(i for i, (_, kind, address, _) in enumerate(lab.trace_log)
                        if kind == "REG_READ" and address >= 0x1000)
        self.assertGreater(clear, last_read)
        self.assertEqual(statistics_lines(output)[(0, "class")][5], (5, 5))


class Reg(unittest.TestCase):
    def test_read_by_name(self):
        lab = LabCard()
        status, output, errors = serenje(lab, "reg", "read", "REG_VERSION")
        self.assertEqual(status, 0, errors)
        self.assertRegex(output, r"(?i)0x0*2_?0201\b|\b131585\b")

    def test_read_port_register(self):
        lab = LabCard()
        lab.ports[2].settings[PORT_TIMEOUT] = 4_321
        status, output, errors = serenje(lab, "reg", "read", "PORT_TIMEOUT:2")
        self.assertEqual(status, 0, errors)
        self.assertEqual(lab.trace_log[-1][1:3], ("REG_READ", 0x3010))
        self.assertRegex(output, r"(?i)0x0*10e1\b|\b4321\b")

    def test_write_by_number_and_name(self):
        lab = LabCard()
        self.assertEqual(serenje(lab, "reg", "write", "0x4018", 9)[0], 0)
        self.assertEqual(serenje(lab, "reg", "write", "PORT_TRIGGER_MASK:1", "0x300")[0], 0)
        self.assertEqual(lab.ports[3].settings[PORT_SAMPLE_SHIFT], 9)
        self.assertEqual(lab.ports[1].settings[PORT_TRIGGER_MASK], 0x300)

    def test_unknown_name(self):
        lab = LabCard()
        status, output, errors = serenje(lab, "reg", "read", "REG_COLOUR")
        self.assertNotEqual(status, 0)
        self.assertTrue(errors.strip())
        self.assertLessEqual(len(lab.trace_log), 3, "more than the session's own reads")


class Reset(unittest.TestCase):
    def test_core(self):
        lab = LabCard()
        status, output, errors = serenje(lab, "reset", "core")
        self.assertEqual(status, 0, errors)
        write = position(lab, "REG_WRITE", REG_CONTROL, lambda value: value == 1)
        self.assertLess(write, len(lab.trace_log))
        last_id_read = max(i for i, entry in enumerate(lab.trace_log) if entry[1:3] == ("REG_READ", REG_ID))
        self.assertGreater(last_id_read, write)

    def test_memory(self):
        lab = LabCard()
        lab.memory_reset_cycles = 30_000
        status, output, errors = serenje(lab, "reset", "memory")
        self.assertEqual(status, 0, errors)
        self.assertEqual([value for _, value in lab.control_writes], [2])
        self.assertGreaterEqual(lab.now, lab.memory_ready_at)
        self.assertEqual(lab.trace_log[-1][1:3], ("REG_READ", REG_MEM_STATUS))

    def test_memory_limit(self):
        lab = LabCard()
        lab.memory_reset_cycles = 10 ** 6
        status, output, errors = serenje(lab, "reset", "memory", "--limit-cycles", 20_000)
        self.assertEqual(status, 1, output)
        written = lab.control_writes[0][0]
        self.assertGreaterEqual(lab.now - written, 20_000)
        self.assertLess(lab.now - written, 40_000)


class CardOptions(unittest.TestCase):
    def test_timeout_cycles(self):
        lab = LabCard()
        lab.silent = True
        status, output, errors = serenje(lab, "--timeout-cycles", 20_000, "info")
        self.assertEqual(status, 1, output)
        self.assertGreaterEqual(lab.now, 20_000)
        self.assertLess(lab.now, 4 * 20_000 + 1_000)


if __name__ == "__main__":
    unittest.main()
