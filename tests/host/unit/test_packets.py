import re
import unittest

import common  # noqa: F401
from fake_card import FakeCard, ID_VALUE, REG_ID, REG_MEM_STATUS, REG_VERSION
from serenje import packets
from serenje.packets import Card, CardError, MemRead, MemWrite, RawCommand, RegRead, RegWrite

LIMIT = 200_000
STATUS_READ = RegRead(REG_MEM_STATUS)


def card_with(fake=None):
    fake = fake or FakeCard()
    return Card(fake, timeout_cycles=LIMIT), fake


class RequestBytes(unittest.TestCase):
    def test_reg_read(self):
        self.assertEqual(packets.encode(RegRead(0x1234)), bytes([0x10, 0x34, 0x12, 0x00, 0x00]))

    def test_reg_write(self):
        self.assertEqual(packets.encode(RegWrite(0x2018, 0xDEAD_BEEF)),
                         bytes([0x11, 0x18, 0x20, 0x00, 0x00, 0xEF, 0xBE, 0xAD, 0xDE]))

    def test_mem_read(self):
        self.assertEqual(packets.encode(MemRead(0x80_0004, 1024)),
                         bytes([0x20, 0x04, 0x00, 0x80, 0x00, 0x00, 0x04]))
        self.assertEqual(packets.encode(MemRead(0x12_3456, 1)),
                         bytes([0x20, 0x56, 0x34, 0x12, 0x00, 0x01, 0x00]))

    def test_mem_write(self):
        self.assertEqual(packets.encode(MemWrite(0x1000, [0x0000_0001, 0x89AB_CDEF])),
                         bytes([0x21, 0x00, 0x10, 0x00, 0x00, 0x02, 0x00,
                                0x01, 0x00, 0x00, 0x00, 0xEF, 0xCD, 0xAB, 0x89]))

    def test_wire_carries_encoded_packets(self):
        card, fake = card_with()
        sent = [RegWrite(0x101C, 0x8), RegRead(0x101C), MemWrite(0x40, [7, 8, 9]), MemRead(0x40, 3)]
        card.transact(sent)
        self.assertEqual([request.raw for request in fake.requests],
                         [packets.encode(p) for p in sent + [STATUS_READ]])


class Responses(unittest.TestCase):
    def test_every_kind_with_packets_in_flight(self):
        card, fake = card_with()
        for i in range(16):
            fake.memory[0x80_0000 + i] = 0x1000_0000 + i
        payload = [0xA5A5_0000 + i for i in range(16)]
        results = card.transact([
            RegWrite(0x1018, 5),
            RegRead(0x1018),
            MemWrite(0x100, payload),
            MemRead(0x100, 16),
            RegRead(REG_ID),
            MemRead(0x80_0000, 16),
            RegRead(REG_VERSION),
        ])
        self.assertEqual(results, [None, 5, None, payload, ID_VALUE,
                                   [0x1000_0000 + i for i in range(16)], 0x0002_0401])
        self.assertGreaterEqual(fake.in_flight_most, 2, "packets were sent one at a time")

    def test_many_register_reads_in_order(self):
        card, fake = card_with()
        addresses = [0x1000 * (1 + i % 4) + 4 * (i // 4) for i in range(64)]
        for address in addresses:
            fake.registers[address] = address * 3 + 1
        self.assertEqual(card.transact([RegRead(a) for a in addresses]), [a * 3 + 1 for a in addresses])
        self.assertGreaterEqual(fake.in_flight_most, 2)

    def test_read_of_1024_words(self):
        card, fake = card_with()
        for i in range(1024):
            fake.memory[0x80_0000 + i] = (i * 0x9E37_79B9) & 0xFFFF_FFFF
        self.assertEqual(card.mem_read(0x80_0000, 1024), [(i * 0x9E37_79B9) & 0xFFFF_FFFF for i in range(1024)])

    def test_calls(self):
        card, fake = card_with()
        self.assertIsNone(card.reg_write(0x2010, 1500))
        self.assertEqual(card.reg_read(0x2010), 1500)
        self.assertIsNone(card.mem_write(0x8, [1, 2, 3, 4, 5, 6, 7, 8]))
        self.assertEqual(card.mem_read(0x8, 8), [1, 2, 3, 4, 5, 6, 7, 8])
        self.assertEqual(card.reg_read(0x0123), 0xDEAD_BEEF)
        self.assertEqual(fake.kinds()[-1], ("REG_READ", 0x0123))

    def test_result_types(self):
        card, fake = card_with()
        results = card.transact([RegRead(REG_ID), RegWrite(0x20, 1), MemWrite(0, [1]), MemRead(0, 1)])
        self.assertIsInstance(results[0], int)
        self.assertIsNone(results[1])
        self.assertIsNone(results[2])
        self.assertIsInstance(results[3], list)


CAUSE_WORDS = {
    0x01: "unknown command",
    0x02: "count",
    0x03: "register bus",
    0x04: "sdram",
    0x05: "address",
}


# packets that can meet each code on the card
ERROR_PACKETS = {
    0x01: RawCommand(0x55),
    0x02: MemRead(0x10, 4),
    0x03: RegWrite(0x1000, 1),
    0x04: MemWrite(0x10, [1, 2, 3, 4]),
    0x05: RegRead(REG_VERSION),
}


def names_code(text, code):
    return re.search(r"(0x0*%x\b|\b%d\b)" % (code, code), text, re.IGNORECASE) is not None


class ErrorCodes(unittest.TestCase):
    def test_causes_follow_the_manual(self):
        self.assertEqual(set(packets.ERROR_CAUSES), set(CAUSE_WORDS))
        for code, word in CAUSE_WORDS.items():
            with self.subTest(code=code):
                self.assertIn(word, packets.ERROR_CAUSES[code].lower())

    def test_each_code_raised_with_code_and_cause(self):
        for code in CAUSE_WORDS:
            with self.subTest(code=code):
                card, fake = card_with()
                if code != 0x01:
                    fake.injected[1] = code
                sent = [RegRead(REG_ID), ERROR_PACKETS[code], RegRead(REG_ID)]
                with self.assertRaises(CardError) as caught:
                    card.transact(sent)
                error = caught.exception
                self.assertEqual(error.code, code)
                self.assertEqual(error.cause, packets.ERROR_CAUSES[code])
                self.assertEqual(error.packet, sent[1])
                self.assertTrue(names_code(str(error), code), str(error))
                self.assertIn(error.cause, str(error))

                # every response was read, so the next packet gets its own answer
                self.assertEqual(card.reg_read(REG_VERSION), 0x0002_0401)

    def test_errors_as_results(self):
        card, fake = card_with()
        fake.injected[2] = 0x02
        results = card.transact([RegRead(REG_ID), RegWrite(0x20, 1), MemWrite(0x10, [1, 2]), RegRead(REG_ID)],
                                raise_errors=False)
        self.assertEqual(results[0], ID_VALUE)
        self.assertIsNone(results[1])
        self.assertIsInstance(results[2], CardError)
        self.assertEqual(results[2].code, 0x02)
        self.assertEqual(results[3], ID_VALUE)

    def test_first_error_is_raised(self):
        card, fake = card_with()
        fake.injected[3] = 0x03
        sent = [RegRead(REG_ID), RawCommand(0xC3), RegRead(0x8), RegRead(0xC), RegRead(REG_ID)]
        with self.assertRaises(CardError) as caught:
            card.transact(sent)
        self.assertEqual((caught.exception.code, caught.exception.packet), (0x01, sent[1]))
        self.assertEqual(len(fake.requests), 5)

    def test_register_bus_timeout(self):
        card, fake = card_with()
        fake.register_bus_down = True
        with self.assertRaises(CardError) as caught:
            card.reg_write(0x1000, 1)
        self.assertEqual(caught.exception.code, 0x03)

    def test_register_address_above_ffff(self):
        card, fake = card_with()
        try:
            card.reg_read(0x1_0000)
        except CardError as error:
            self.assertEqual(error.code, 0x05)
        except ValueError:
            self.assertEqual(fake.requests, [], "refused on the host after sending")
        else:
            self.fail("a register address above 0xFFFF gave no error")

    def test_refused_write_consumes_its_data(self):
        card, fake = card_with()
        fake.ready_at = 10 ** 9
        words = [0x1010_1010, 0x2121_2121, 0x1111_1111, 0xEEEE_EEEE] * 8
        results = card.transact([MemWrite(0x200, words), RegRead(REG_ID)], raise_errors=False)
        self.assertIsInstance(results[0], CardError)
        self.assertEqual(results[0].code, 0x04)
        self.assertEqual(results[0].packet, MemWrite(0x200, words))
        self.assertEqual(results[1], ID_VALUE)


class MemoryReset(unittest.TestCase):
    def setUp(self):
        self.card, self.fake = card_with()
        self.words = [0x5000_0000 + i for i in range(16)]
        for i, word in enumerate(self.words):
            self.fake.memory[0x800 + i] = word

    def test_cut_read_keeps_its_words_and_error(self):
        self.fake.cut_reads[0x800] = 6
        results = self.card.transact([MemRead(0x800, 16), RegRead(REG_ID)], raise_errors=False)
        error = results[0]
        self.assertIsInstance(error, CardError)
        self.assertEqual(error.code, 0x04)
        self.assertEqual(error.packet, MemRead(0x800, 16))
        self.assertEqual(error.words, self.words[:6] + [0] * 10)
        self.assertEqual(results[1], ID_VALUE)

    def test_cut_read_raises(self):
        self.fake.cut_reads[0x800] = 15
        with self.assertRaises(CardError) as caught:
            self.card.mem_read(0x800, 16)
        self.assertEqual(caught.exception.code, 0x04)
        self.assertEqual(caught.exception.words, self.words[:15] + [0])

    def test_cut_read_then_read(self):
        self.fake.cut_reads[0x800] = 3
        results = self.card.transact([MemRead(0x800, 16), MemRead(0x804, 4)], raise_errors=False)
        self.assertEqual(results[0].code, 0x04)
        self.assertEqual(results[0].words, self.words[:3] + [0] * 13)
        self.assertEqual(results[1], self.words[4:8])
        self.assertEqual(len(results), 2)

    def test_error_after_all_words_belongs_to_the_read(self):
        self.fake.cut_reads[0x800] = 16
        self.fake.reset_after_reads[0x800] = 12_000
        results = self.card.transact([MemRead(0x800, 16), MemWrite(0x900, [1, 2, 3])], raise_errors=False)
        self.assertEqual((results[0].code, results[0].words), (0x04, self.words))
        self.assertEqual((results[1].code, results[1].packet), (0x04, MemWrite(0x900, [1, 2, 3])))

    def test_refused_write_after_good_read(self):
        # a good read followed by a refused write gives the same bytes as a cut read, without the status read
        self.fake.reset_after_reads[0x800] = 12_000
        results = self.card.transact([MemRead(0x800, 16), MemWrite(0x900, [1, 2, 3])], raise_errors=False)
        self.assertEqual(results[0], self.words)
        self.assertIsInstance(results[1], CardError)
        self.assertEqual((results[1].code, results[1].packet), (0x04, MemWrite(0x900, [1, 2, 3])))

    def test_refused_read_after_good_read(self):
        self.fake.reset_after_reads[0x800] = 12_000
        results = self.card.transact([MemRead(0x800, 16), MemRead(0x808, 8)], raise_errors=False)
        self.assertEqual(results[0], self.words)
        self.assertEqual((results[1].code, results[1].packet), (0x04, MemRead(0x808, 8)))

    def test_register_errors_after_a_read_go_to_their_packets(self):
        results = self.card.transact([MemRead(0x800, 16), RegRead(0x1_0004)], raise_errors=False)
        self.assertEqual(results[0], self.words)
        self.assertEqual((results[1].code, results[1].packet), (0x05, RegRead(0x1_0004)))

        self.fake.register_bus_down = True
        results = self.card.transact([MemRead(0x800, 16), RegWrite(0x1000, 1)], raise_errors=False)
        self.assertEqual(results[0], self.words)
        self.assertEqual((results[1].code, results[1].packet), (0x03, RegWrite(0x1000, 1)))

        self.assertEqual(self.card.mem_read(0x800, 4), self.words[:4])
        with self.assertRaises(CardError) as caught:
            self.card.reg_read(REG_ID)
        self.assertEqual(caught.exception.code, 0x03)

    def test_refused_write_after_good_read_across_calls(self):
        self.fake.reset_after_reads[0x800] = 12_000
        self.assertEqual(self.card.mem_read(0x800, 16), self.words)
        with self.assertRaises(CardError) as caught:
            self.card.mem_write(0x900, [1, 2, 3])
        self.assertEqual(caught.exception.code, 0x04)


class StatusReadBetweenMemoryPackets(unittest.TestCase):
    def wire(self, fake):
        return [(request.kind, request.address) for request in fake.requests]

    def test_inserted_within_a_call(self):
        card, fake = card_with()
        results = card.transact([MemRead(0x10, 4), MemRead(0x20, 4), MemWrite(0x30, [1]), MemRead(0x40, 2)])
        self.assertEqual(card.sent, [MemRead(0x10, 4), STATUS_READ, MemRead(0x20, 4), STATUS_READ,
                                     MemWrite(0x30, [1]), MemRead(0x40, 2), STATUS_READ])
        self.assertEqual(self.wire(fake), [("MEM_READ", 0x10), ("REG_READ", REG_MEM_STATUS), ("MEM_READ", 0x20),
                                           ("REG_READ", REG_MEM_STATUS), ("MEM_WRITE", 0x30), ("MEM_READ", 0x40),
                                           ("REG_READ", REG_MEM_STATUS)])
        self.assertEqual(len(results), 4)
        self.assertEqual(results[2], None)

    def test_inserted_across_calls(self):
        card, fake = card_with()
        card.transact([RegRead(REG_ID), MemRead(0x10, 4)])
        card.transact([MemWrite(0x30, [1, 2])])
        card.mem_read(0x40, 1)
        card.mem_read(0x50, 1)
        self.assertEqual(card.sent, [RegRead(REG_ID), MemRead(0x10, 4), STATUS_READ, MemWrite(0x30, [1, 2]),
                                     MemRead(0x40, 1), STATUS_READ, MemRead(0x50, 1), STATUS_READ])
        self.assertEqual(self.wire(fake)[2], ("REG_READ", REG_MEM_STATUS))
        self.assertEqual(self.wire(fake)[5], ("REG_READ", REG_MEM_STATUS))

    def test_only_after_reads(self):
        card, fake = card_with()
        sent = [RegRead(REG_ID), MemWrite(0x10, [1]), MemWrite(0x20, [2]), MemRead(0x10, 1), RegWrite(0x20, 0),
                MemRead(0x20, 1), RegRead(REG_ID), MemWrite(0x30, [3]), MemRead(0x30, 1)]
        card.transact(sent)
        card.transact([RegRead(REG_VERSION), MemRead(0x40, 1)])
        card.reg_write(0x1000, 0)
        card.mem_write(0x50, [5])
        self.assertEqual(card.sent, sent[:4] + [STATUS_READ] + sent[4:6] + [STATUS_READ] + sent[6:] + [STATUS_READ]
                         + [RegRead(REG_VERSION), MemRead(0x40, 1), STATUS_READ, RegWrite(0x1000, 0),
                            MemWrite(0x50, [5])])

    def test_inserted_reads_leave_results_alone(self):
        card, fake = card_with()
        for i in range(8):
            fake.memory[0x100 + i] = i + 1
        results = card.transact([MemRead(0x100, 4), MemRead(0x104, 4), RegRead(REG_ID)])
        self.assertEqual(results, [[1, 2, 3, 4], [5, 6, 7, 8], ID_VALUE])


class LateTailOfACutRead(unittest.TestCase):
    def setUp(self):
        self.card, self.fake = card_with()
        self.words = [0x6000_0000 + i for i in range(8)]
        for i, word in enumerate(self.words):
            self.fake.memory[0x800 + i] = word

    def test_read_that_ends_a_call(self):
        self.fake.cut_reads[0x800] = 5
        self.fake.late_tails[0x800] = 9_000
        with self.assertRaises(CardError) as caught:
            self.card.mem_read(0x800, 8)
        self.assertEqual((caught.exception.code, caught.exception.packet), (0x04, MemRead(0x800, 8)))
        self.assertEqual(caught.exception.words, self.words[:5] + [0] * 3)
        self.assertEqual(self.card.reg_read(REG_ID), ID_VALUE)

    def test_zeros_are_never_returned_as_data(self):
        self.fake.cut_reads[0x800] = 0
        self.fake.late_tails[0x800] = 12_000
        results = self.card.transact([MemRead(0x800, 8)], raise_errors=False)
        self.assertIsInstance(results[0], CardError)
        self.assertEqual(results[0].words, [0] * 8)
        self.assertEqual(self.card.transact([RegRead(REG_ID)]), [ID_VALUE])


class UnknownCommandByte(unittest.TestCase):
    def test_raw_command(self):
        card, fake = card_with()
        results = card.transact([RawCommand(0x55), RegRead(REG_ID)], raise_errors=False)
        self.assertEqual((results[0].code, results[0].packet), (0x01, RawCommand(0x55)))
        self.assertEqual(results[1], ID_VALUE)
        self.assertEqual(card.unassigned, [])

    def test_command_bytes_are_refused(self):
        card, fake = card_with()
        for byte in (0x10, 0x11, 0x20, 0x21, 0x100):
            with self.subTest(byte=byte):
                with self.assertRaises(ValueError):
                    card.transact([RawCommand(byte)])
        self.assertEqual(fake.requests, [])

    def test_realigned_after_a_stray_byte(self):
        card, fake = card_with()
        fake.memory[0x10] = 0x1234_5678
        fake.send(b"\x55")
        results = card.transact([RegRead(REG_ID), MemRead(0x10, 1), RegRead(REG_VERSION)], raise_errors=False)
        self.assertEqual(results, [ID_VALUE, [0x1234_5678], 0x0002_0401])
        self.assertEqual([(error.code, error.before) for error in card.unassigned], [(0x01, RegRead(REG_ID))])

        fake.send(b"\x77")
        with self.assertRaises(CardError) as caught:
            card.transact([RegRead(REG_VERSION)])
        self.assertEqual((caught.exception.code, caught.exception.packet), (0x01, None))
        self.assertIn("no packet sent", str(caught.exception))
        self.assertEqual(card.reg_read(REG_ID), ID_VALUE)


if __name__ == "__main__":
    unittest.main()
