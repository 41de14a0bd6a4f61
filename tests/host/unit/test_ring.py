import unittest

from replay import LOG_RATE, OwnClock, mismatches, replay_run
from serenje import records


class ReadingLoop(unittest.TestCase):
    def test_follows_the_log_rate(self):
        replay, path, book, total = replay_run(LOG_RATE, 0.5, 18, "log_rate", OwnClock())
        self.assertEqual(book["overwritten"], 0, "records lost at 22.2 MB/s of the replay's own clock")
        self.assertEqual((book["written"], book["read"]), (total, total))
        self.assertEqual(path.stat().st_size, 16 * total)
        self.assertEqual(mismatches(replay, path), 0)

    def test_overwritten_records_are_accounted(self):
        # a log three times faster than the bridge must outrun the loop
        replay, path, book, total = replay_run(180e6, 0.05, 10, "overrun", OwnClock())
        self.assertGreater(book["overwritten"], 0, "the replay did not outrun the loop")
        self.assertGreater(book["read"], 0, "no record was kept")
        self.assertEqual(book["written"], total)
        self.assertEqual(book["read"] + book["overwritten"], total)
        self.assertEqual(sum(count for _, count in book["gaps"]), book["overwritten"])
        self.assertEqual(path.stat().st_size, 16 * book["read"])
        found = list(records.read_ring_file(str(path)))
        self.assertEqual(len(found), book["read"])
        wrong = [record.index for record in found if records.encode(record) != replay.stream(record.index, 1)]
        self.assertEqual(wrong[:10], [])
        indices = [record.index for record in found]
        self.assertEqual(indices, sorted(set(indices)))

    def test_ring_size_register_after_a_core_reset(self):
        # the register reads 21 again after a core reset while the ring keeps the size of the last clear
        replay, path, book, total = replay_run(1e6, 1.0, 12, "core_reset", OwnClock(), size_register=21)
        self.assertEqual((book["written"], book["read"], book["overwritten"]), (total, total, 0))
        self.assertEqual(mismatches(replay, path), 0)

    def test_memory_reset_during_a_read(self):
        replay, path, book, total = replay_run(2e6, 1.0, 16, "memory_reset", OwnClock(), cut_read=20,
                                               recovery=0.002)
        self.assertEqual(replay.cuts, 1)
        self.assertEqual((book["written"], book["read"], book["overwritten"]), (total, total, 0))
        self.assertEqual(mismatches(replay, path), 0)

    def test_same_result_on_every_run(self):
        first = replay_run(60e6, 0.02, 10, "repeat", OwnClock())[2]
        second = replay_run(60e6, 0.02, 10, "repeat", OwnClock())[2]
        self.assertEqual((first["read"], first["overwritten"], first["gaps"]),
                         (second["read"], second["overwritten"], second["gaps"]))


if __name__ == "__main__":
    unittest.main()
