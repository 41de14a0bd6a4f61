import time
import unittest

import common  # noqa: F401
from fake_card import FakeCard, ID_VALUE, REG_ID, REG_VERSION
from serenje.packets import Card, MemRead, RegRead
from serenje.transport import TransportTimeout

LIMIT = 5_000


class CycleLimits(unittest.TestCase):
    def test_slow_wall_clock_is_no_timeout(self):
        fake = FakeCard()
        fake.wall_delays[0] = 2.0
        card = Card(fake, timeout_cycles=LIMIT)
        started = time.monotonic()
        self.assertEqual(card.reg_read(REG_ID), ID_VALUE)
        self.assertGreaterEqual(time.monotonic() - started, 2.0)
        self.assertLess(fake.cycles(), LIMIT)

    def test_slow_wall_clock_in_a_long_transaction(self):
        fake = FakeCard()
        for index in range(0, 12, 3):
            fake.wall_delays[index] = 0.6
        card = Card(fake, timeout_cycles=LIMIT)
        results = card.transact([RegRead(REG_ID), RegRead(REG_VERSION), MemRead(0x10, 16)] * 4)
        self.assertEqual(results[:3], [ID_VALUE, 0x0002_0401, [0] * 16])
        self.assertEqual(len(fake.requests), 16, "twelve packets and a status read behind each MEM_READ")

    def test_response_within_the_limit(self):
        fake = FakeCard()
        fake.delays[0] = LIMIT // 2
        card = Card(fake, timeout_cycles=LIMIT)
        self.assertEqual(card.reg_read(REG_ID), ID_VALUE)

    def test_missing_response_times_out(self):
        fake = FakeCard()
        fake.stalled.add(0)
        card = Card(fake, timeout_cycles=LIMIT)
        started = time.monotonic()
        with self.assertRaises(TransportTimeout):
            card.reg_read(REG_ID)
        self.assertGreaterEqual(fake.cycles(), LIMIT)
        self.assertLessEqual(fake.cycles(), 4 * LIMIT + 1_000)
        self.assertLess(time.monotonic() - started, 10.0)
        self.assertEqual(len(fake.requests), 1, "the packet was sent again")

    def test_late_response_times_out(self):
        fake = FakeCard()
        fake.delays[0] = 5 * LIMIT
        card = Card(fake, timeout_cycles=LIMIT)
        with self.assertRaises(TransportTimeout):
            card.reg_read(REG_ID)
        self.assertEqual(len(fake.requests), 1, "the packet was sent again")

    def test_no_resend_in_flight(self):
        fake = FakeCard()
        fake.stalled.add(2)
        card = Card(fake, timeout_cycles=LIMIT)
        sent = [RegRead(REG_ID), RegRead(REG_VERSION), RegRead(0x8), RegRead(0xC), RegRead(0x10)]
        with self.assertRaises(TransportTimeout):
            card.transact(sent)
        self.assertEqual([request.address for request in fake.requests], [0x0, 0x4, 0x8, 0xC, 0x10])

    def test_default_limit_is_bounded(self):
        fake = FakeCard()
        fake.stalled.add(0)
        card = Card(fake)
        with self.assertRaises(TransportTimeout):
            card.reg_read(REG_ID)
        self.assertEqual(len(fake.requests), 1)


if __name__ == "__main__":
    unittest.main()
