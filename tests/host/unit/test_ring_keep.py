import json
import unittest

from common import build_folder
from lab_card import LabCard, REG_LOG_CONTROL, serenje

RING_SIZE = 10
SLOTS = 1 << RING_SIZE


def traffic(lab, events, interval, ports=range(4)):
    for number in ports:
        lab.ports[number].events = events
        lab.ports[number].interval = interval


def follow(test, lab, *options):
    path = build_folder() / ("%s.ring" % test.id().rsplit(".", 1)[-1])
    status, output, errors = serenje(lab, "run", "--ports", "0-3", "--trace", "--sample-shift", 0,
                                     "--ring-size", RING_SIZE, "--output", path, *options)
    test.assertEqual(status, 0, output + errors)
    book = json.loads(path.with_name(path.name + ".json").read_text())
    return path.read_bytes(), book


class KeepMode(unittest.TestCase):
    def check_complete(self, lab, data, book):
        self.assertEqual(book["mode"], "keep")
        self.assertEqual((book["overwritten"], book["gaps"]), (0, []))
        self.assertEqual(book["written"], lab.written)
        self.assertEqual(book["read"], lab.written)
        self.assertEqual(len(data), 16 * lab.written)
        wrong = [n for n in range(lab.written) if data[16 * n:16 * n + 16] != lab.record_bytes(n)]
        self.assertEqual(wrong[:10], [], "records that are not the card's own")

    def test_clear_selects_keep(self):
        lab = LabCard()
        traffic(lab, 200, 50)
        follow(self, lab, "--keep")
        clears = [value for value in lab.writes_to(REG_LOG_CONTROL) if value & 4]
        self.assertEqual(len(clears), 1)
        self.assertTrue(clears[0] & 0x10, "clear written as 0x%x" % clears[0])
        self.assertEqual(lab.clears[0][2], RING_SIZE)

    def test_ring_full_before_the_first_read(self):
        # every event lands at the start, so the loop's first pass finds the ring exactly full
        lab = LabCard()
        traffic(lab, 400, 0)
        data, book = follow(self, lab, "--keep")
        self.assertGreater(lab.overrun, 0, "the ring never filled")
        self.check_complete(lab, data, book)
        self.assertGreaterEqual(book["read"], SLOTS)
        self.assertEqual(book["overrun"], lab.overrun)
        self.assertEqual(book["written"] + book["overrun"], 1 + 4 * 400)

    def test_log_faster_than_the_bridge(self):
        lab = LabCard()
        traffic(lab, 3_000, 20)
        data, book = follow(self, lab, "--keep")
        self.assertGreater(lab.overrun, 0, "the log never outran the bridge")
        self.assertGreater(lab.written, 2 * SLOTS, "the ring was never read while the log ran")
        self.check_complete(lab, data, book)
        self.assertEqual(book["overrun"], lab.overrun)

    def test_log_within_the_bridge(self):
        lab = LabCard()
        traffic(lab, 1_500, 200)
        data, book = follow(self, lab, "--keep")
        self.assertEqual((lab.overrun, book["overrun"]), (0, 0))
        self.assertEqual(lab.written, 1 + 4 * 1_500)
        self.check_complete(lab, data, book)

    def test_drop_counts(self):
        lab = LabCard()
        traffic(lab, 1_000, 30)
        lab.ports[1].fifo_full_every = 7
        lab.ports[3].fifo_full_every = 11
        lab.voided_every = 13
        data, book = follow(self, lab, "--keep")
        self.assertEqual(book["port_log_dropped"], [port.log_dropped for port in lab.ports])
        self.assertEqual(book["port_log_dropped"][1], 1_000 // 7)
        self.assertEqual(book["log_dropped"], lab.log_dropped)
        self.assertGreater(lab.log_dropped, 0)
        self.assertEqual(book["overrun"], lab.overrun)
        self.check_complete(lab, data, book)


class OverwriteMode(unittest.TestCase):
    def test_gaps_account_for_every_record(self):
        lab = LabCard()
        traffic(lab, 3_000, 20)
        data, book = follow(self, lab)
        self.assertEqual(book["mode"], "overwrite")
        clears = [value for value in lab.writes_to(REG_LOG_CONTROL) if value & 4]
        self.assertFalse(clears[0] & 0x10)
        self.assertGreater(book["overwritten"], 0)
        self.assertEqual(book["written"], lab.written)
        self.assertEqual(book["read"] + book["overwritten"], lab.written)
        self.assertEqual(sum(count for _, count in book["gaps"]), book["overwritten"])
        self.assertEqual(len(data), 16 * book["read"])

        # the file holds the records outside the gaps, in order
        skipped = set()
        for first, count in book["gaps"]:
            skipped.update(range(first, first + count))
        expected = b"".join(lab.record_bytes(n) for n in range(lab.written) if n not in skipped)
        self.assertTrue(data == expected, "the file is not the card's records less the gaps")
        self.assertGreaterEqual(book["overrun"], book["overwritten"])


if __name__ == "__main__":
    unittest.main()
