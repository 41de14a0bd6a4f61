import json
import os
import random
import re
import tempfile
import unittest

from common import TREE, words_to_bytes
from serenje import records
from serenje.records import Record

CLASSES = {
    0: "TRACE",
    1: "UNEXPECTED_TAG",
    2: "DUPLICATE",
    3: "STALE_EPOCH",
    4: "GAP_OVERRUN",
    5: "ORDER",
    6: "MISCOMPARE",
    7: "BAD_STATUS",
    8: "LATE",
    9: "TIMEOUT",
    10: "RETRAIN",
    11: "REPAIR_FAILED",
    12: "MALFORMED",
    13: "MARK",
}

# word 0 of log_record_t: field, high bit, low bit
WORD0 = [
    ("record_class", 31, 28),
    ("port", 27, 26),
    ("primary", 25, 25),
    ("op", 24, 24),
    ("tag", 23, 16),
    ("gen", 15, 12),
    ("id", 11, 8),
    ("epoch", 7, 4),
    ("offset", 3, 0),
]
WHOLE_WORDS = ["time_stamp", "detail_a", "detail_b"]
FIELDS = [name for name, _, _ in WORD0] + WHOLE_WORDS

TEXT = re.compile(r"(\d+) ([A-Z_]+) port=(\d+) primary=(\d+) op=(\d+) tag=(\d+) gen=(\d+) id=(\d+) epoch=(\d+) "
                  r"offset=(\d+) time=(\d+) detail_a=0x([0-9A-Fa-f]{8}) detail_b=0x([0-9A-Fa-f]{8})")
JSON_KEYS = {"index", "class", "code", "port", "primary", "op", "tag", "gen", "id", "epoch", "offset",
             "time_stamp", "detail_a", "detail_b"}


def pack(fields):
    word0 = 0
    for name, high, low in WORD0:
        value = fields.get(name, 0)
        assert 0 <= value < 1 << (high - low + 1)
        word0 |= value << low
    return [word0] + [fields.get(name, 0) for name in WHOLE_WORDS]


def field_values(record):
    return {name: getattr(record, name) for name in FIELDS}


def random_fields(generator, record_class=None):
    fields = {name: generator.randrange(1 << (high - low + 1)) for name, high, low in WORD0}
    if record_class is not None:
        fields["record_class"] = record_class
    for name in WHOLE_WORDS:
        fields[name] = generator.randrange(1 << 32)
    return fields


# one record of each class, as the specification's record table gives its details
EXAMPLES = {
    0: dict(port=1, op=0, tag=17, gen=3, id=5, epoch=2, time_stamp=1_000_123, detail_a=0x0002_0040, detail_b=96),
    1: dict(port=2, primary=1, tag=200, epoch=1, time_stamp=44, detail_a=0x8C80_1234),
    2: dict(port=3, primary=1, op=1, tag=9, gen=15, id=15, epoch=15, offset=2, time_stamp=0xFFFF_FFFF,
            detail_a=0x8100_0009, detail_b=0x00C0_0010),
    3: dict(port=0, primary=0, tag=255, gen=1, epoch=14, time_stamp=7, detail_a=0x8AFF_0001),
    4: dict(port=1, primary=1, tag=1, gen=2, id=3, offset=15, time_stamp=8, detail_a=0x81_0102, detail_b=0x3_0000),
    5: dict(port=2, primary=1, tag=66, gen=4, id=7, time_stamp=99, detail_a=0x8242_4000, detail_b=0x2_0100),
    6: dict(port=3, primary=1, op=0, tag=3, gen=9, id=1, offset=7, time_stamp=12_345, detail_a=0xDEAD_BEEF,
            detail_b=0xDEAD_BEEE),
    7: dict(port=0, primary=1, tag=128, gen=5, id=2, time_stamp=600, detail_a=0x8380_0003, detail_b=0x40),
    8: dict(port=1, op=1, tag=10, gen=6, id=4, time_stamp=3_000_000, detail_a=0x00C0_0020, detail_b=2_301),
    9: dict(port=2, primary=1, tag=11, gen=7, id=8, time_stamp=1_501, detail_a=0x20_0000, detail_b=1_500),
    10: dict(port=3, primary=1, op=1, tag=159, gen=8, id=9, epoch=3, time_stamp=77_777, detail_a=0xC_0000),
    11: dict(port=0, op=1, tag=12, gen=10, id=10, time_stamp=5, detail_a=0x0008_0000, detail_b=4),
    12: dict(port=1, primary=1, tag=0, time_stamp=123_456_789),
    13: dict(port=0, time_stamp=2_000, detail_a=2, detail_b=4),
}


class RecordTable(unittest.TestCase):
    def test_class_names(self):
        for code, name in CLASSES.items():
            self.assertEqual(records.CLASS_NAMES.get(code), name, "class %d" % code)

    def test_table_matches_the_specification(self):
        text = (TREE / "doc" / "specification.rst").read_text()
        table = text[text.index("Record classes (``record_class_t``)"):]
        table = table[:table.index("The time stamp of a record")]
        rows = re.findall(r"\* - ([A-Z_]+)\n\s+- (\d+)\n", table)
        self.assertEqual({int(code): name for name, code in rows}, CLASSES)

    def test_names_match_the_rtl_package(self):
        package = (TREE / "rtl" / "pkg" / "serenje_pkg.sv").read_text()
        found = {int(code): name for name, code in re.findall(r"CLASS_([A-Z_]+)\s*=\s*4'd(\d+)", package)}
        self.assertEqual(found, CLASSES)


class Decode(unittest.TestCase):
    def test_each_class(self):
        for code, fields in EXAMPLES.items():
            with self.subTest(record_class=CLASSES[code]):
                fields = dict(fields, record_class=code)
                record = records.decode(words_to_bytes(pack(fields)))
                self.assertEqual(field_values(record), {name: fields.get(name, 0) for name in FIELDS})
                self.assertEqual(record.class_name, CLASSES[code])

    def test_each_field_alone(self):
        for name, high, low in WORD0:
            with self.subTest(field=name):
                top = (1 << (high - low + 1)) - 1
                record = records.decode([top << low, 0, 0, 0])
                expected = dict.fromkeys(FIELDS, 0)
                expected[name] = top
                self.assertEqual(field_values(record), expected)
        for position, name in enumerate(WHOLE_WORDS, 1):
            with self.subTest(field=name):
                words = [0, 0, 0, 0]
                words[position] = 0x8000_0001
                expected = dict.fromkeys(FIELDS, 0)
                expected[name] = 0x8000_0001
                self.assertEqual(field_values(records.decode(words)), expected)

    def test_every_bit_of_word_0(self):
        for bit in range(32):
            with self.subTest(bit=bit):
                record = records.decode([1 << bit, 0, 0, 0])
                name, high, low = next(field for field in WORD0 if field[2] <= bit <= field[1])
                expected = dict.fromkeys(FIELDS, 0)
                expected[name] = 1 << (bit - low)
                self.assertEqual(field_values(record), expected)

    def test_little_endian_bytes(self):
        data = bytes([0x01, 0x20, 0x34, 0x96, 0x78, 0x56, 0x34, 0x12, 0xEF, 0xBE, 0xAD, 0xDE, 0x0D, 0xF0, 0xAD, 0x0B])
        record = records.decode(data)
        self.assertEqual(field_values(record), dict(record_class=9, port=1, primary=1, op=0, tag=0x34, gen=2,
                                                    id=0, epoch=0, offset=1, time_stamp=0x1234_5678,
                                                    detail_a=0xDEAD_BEEF, detail_b=0x0BAD_F00D))
        self.assertEqual(records.encode(record), data)

    def test_bytes_and_words_agree(self):
        generator = random.Random(7)
        for _ in range(200):
            words = pack(random_fields(generator))
            self.assertEqual(records.decode(words), records.decode(words_to_bytes(words)))

    def test_index(self):
        record = records.decode(words_to_bytes(pack(EXAMPLES[9])), index=4_242)
        self.assertEqual(record.index, 4_242)
        self.assertIsNone(records.decode([0, 0, 0, 0]).index)


class RoundTrip(unittest.TestCase):
    def test_bytes_round_trip(self):
        generator = random.Random(11)
        for _ in range(500):
            data = bytes(generator.randrange(256) for _ in range(16))
            self.assertEqual(records.encode(records.decode(data)), data)

    def test_record_round_trip(self):
        generator = random.Random(13)
        for code in range(14):
            for _ in range(20):
                fields = random_fields(generator, code)
                record = Record(index=generator.randrange(1 << 30), **fields)
                self.assertEqual(records.encode(record), words_to_bytes(pack(fields)))
                self.assertEqual(records.decode(records.encode(record), index=record.index), record)


class Formats(unittest.TestCase):
    def test_text(self):
        record = records.decode(words_to_bytes(pack(dict(EXAMPLES[2], record_class=2))), index=31)
        line = records.to_text(record)
        self.assertNotIn("\n", line)
        match = TEXT.fullmatch(line)
        self.assertIsNotNone(match, line)
        self.assertEqual(match.group(1, 2), ("31", "DUPLICATE"))
        self.assertEqual([int(value) for value in match.group(*range(3, 12))],
                         [3, 1, 1, 9, 15, 15, 15, 2, 0xFFFF_FFFF])
        self.assertEqual([int(value, 16) for value in match.group(12, 13)], [0x8100_0009, 0x00C0_0010])

    def test_text_exact(self):
        record = records.decode(words_to_bytes(pack(dict(EXAMPLES[9], record_class=9))), index=0)
        self.assertEqual(records.to_text(record).lower(),
                         "0 timeout port=2 primary=1 op=0 tag=11 gen=7 id=8 epoch=0 offset=0 time=1501 "
                         "detail_a=0x00200000 detail_b=0x000005dc")

    def test_text_each_class(self):
        for code, fields in EXAMPLES.items():
            with self.subTest(record_class=CLASSES[code]):
                fields = dict(fields, record_class=code)
                match = TEXT.fullmatch(records.to_text(records.decode(pack(fields), index=code)))
                self.assertIsNotNone(match)
                self.assertEqual(match.group(2), CLASSES[code])
                self.assertEqual(int(match.group(11)), fields["time_stamp"])

    def test_json(self):
        for code, fields in EXAMPLES.items():
            with self.subTest(record_class=CLASSES[code]):
                fields = dict(fields, record_class=code)
                line = records.to_json(records.decode(pack(fields), index=1_000 + code))
                self.assertNotIn("\n", line)
                value = json.loads(line)
                self.assertEqual(set(value), JSON_KEYS)
                self.assertEqual(value["class"], CLASSES[code])
                self.assertEqual(value["code"], code)
                self.assertEqual(value["index"], 1_000 + code)
                for name in FIELDS[1:]:
                    self.assertEqual(value[name], fields.get(name, 0), name)
                for key in JSON_KEYS - {"class"}:
                    self.assertIs(type(value[key]), int, key)


class RingFile(unittest.TestCase):
    def write(self, folder, payload, bookkeeping):
        path = os.path.join(folder, "run.ring")
        with open(path, "wb") as raw:
            raw.write(payload)
        with open(path + ".json", "w") as side:
            json.dump(bookkeeping, side)
        return path

    def bookkeeping(self, read, gaps):
        overwritten = sum(count for _, count in gaps)
        return {"version": 0x0002_0401, "boot": 0, "ring_size": 10, "mode": "overwrite", "first_index": 0,
                "written": read + overwritten, "read": read, "overwritten": overwritten, "gaps": gaps,
                "overrun": overwritten, "log_dropped": 0, "port_log_dropped": [0, 0, 0, 0],
                "start_cycles": 100, "end_cycles": 90_000}

    def test_indices_and_fields(self):
        generator = random.Random(17)
        fields = [random_fields(generator, generator.randrange(14)) for _ in range(10)]
        with tempfile.TemporaryDirectory() as folder:
            path = self.write(folder, b"".join(words_to_bytes(pack(f)) for f in fields), self.bookkeeping(10, []))
            found = list(records.read_ring_file(path))
        self.assertEqual([record.index for record in found], list(range(10)))
        self.assertEqual([field_values(record) for record in found], fields)

    def test_indices_skip_gaps(self):
        generator = random.Random(19)
        fields = [random_fields(generator) for _ in range(10)]
        with tempfile.TemporaryDirectory() as folder:
            path = self.write(folder, b"".join(words_to_bytes(pack(f)) for f in fields),
                              self.bookkeeping(10, [[3, 4], [9, 2]]))
            found = list(records.read_ring_file(path))
        self.assertEqual([record.index for record in found], [0, 1, 2, 7, 8, 11, 12, 13, 14, 15])
        self.assertEqual([field_values(record) for record in found], fields)


if __name__ == "__main__":
    unittest.main()
