import unittest

import common  # noqa: F401
from lab_card import ID_VALUE, LabCard, REG_ID, REG_MEM_STATUS, REG_VERSION, VERSION_UPGRADE
from serenje import packets
from serenje.packets import Card, CardError, MemRead, MemWrite, RegRead, RegWrite

LIMIT = 200_000
LATE_TAIL = 5_000


# the one place that names the packet for a bare command byte
def raw_command(byte):
    return packets.RawCommand(byte)


def filled_card():
    lab = LabCard()
    for i in range(64):
        lab.memory[0x800 + i] = 0x5000_0000 + i
    return Card(lab, timeout_cycles=LIMIT), lab


def wire(lab):
    return [(kind, address) for _, kind, address, _ in lab.trace_log]


class StatusReadAfterEveryRead(unittest.TestCase):
    def test_read_that_ends_a_call(self):
        card, lab = filled_card()
        self.assertEqual(card.mem_read(0x800, 4), [0x5000_0000 + i for i in range(4)])
        self.assertEqual(wire(lab), [("MEM_READ", 0x800), ("REG_READ", REG_MEM_STATUS)])

    def test_batch_that_ends_with_a_read(self):
        card, lab = filled_card()
        results = card.transact([RegRead(REG_ID), MemRead(0x800, 2)])
        self.assertEqual(results, [ID_VALUE, [0x5000_0000, 0x5000_0001]])
        self.assertEqual(wire(lab), [("REG_READ", REG_ID), ("MEM_READ", 0x800), ("REG_READ", REG_MEM_STATUS)])

    def test_every_read_in_a_batch(self):
        card, lab = filled_card()
        card.transact([MemRead(0x800, 1), RegWrite(0x1018, 3), MemRead(0x801, 1), MemWrite(0x900, [1]),
                       MemRead(0x802, 1)])
        self.assertEqual(wire(lab), [("MEM_READ", 0x800), ("REG_READ", REG_MEM_STATUS), ("REG_WRITE", 0x1018),
                                     ("MEM_READ", 0x801), ("REG_READ", REG_MEM_STATUS), ("MEM_WRITE", 0x900),
                                     ("MEM_READ", 0x802), ("REG_READ", REG_MEM_STATUS)])


class LateErrorOfACutRead(unittest.TestCase):
    def test_error_after_a_long_wait_is_raised_by_its_read(self):
        card, lab = filled_card()
        lab.cut_reads[0x800] = (6, LATE_TAIL)
        with self.assertRaises(CardError) as caught:
            card.mem_read(0x800, 16)
        self.assertEqual((caught.exception.code, caught.exception.packet), (0x04, MemRead(0x800, 16)))
        self.assertEqual(caught.exception.words, [0x5000_0000 + i for i in range(6)] + [0] * 10)

        # the next call has nothing of the read left to take
        lab.memory_ready_at = 0
        self.assertEqual(card.reg_read(REG_VERSION), VERSION_UPGRADE)
        self.assertEqual(card.mem_read(0x810, 2), [0x5000_0010, 0x5000_0011])

    def test_cut_zeros_are_never_data(self):
        card, lab = filled_card()
        lab.cut_reads[0x800] = (0, 3 * LATE_TAIL)
        results = card.transact([MemRead(0x800, 8)], raise_errors=False)
        self.assertEqual(len(results), 1)
        self.assertIsInstance(results[0], CardError, "a cut read returned %r as data" % (results[0],))
        self.assertEqual(results[0].code, 0x04)

    def test_late_error_with_a_read_behind_it(self):
        card, lab = filled_card()
        lab.cut_reads[0x800] = (10, LATE_TAIL)
        results = card.transact([MemRead(0x800, 16), MemRead(0x820, 4), RegRead(REG_ID)], raise_errors=False)
        self.assertEqual((results[0].code, results[0].packet), (0x04, MemRead(0x800, 16)))
        self.assertEqual(results[0].words[:10], [0x5000_0000 + i for i in range(10)])
        self.assertEqual((results[1].code, results[1].packet), (0x04, MemRead(0x820, 4)))
        self.assertEqual(results[2], ID_VALUE)

    def test_good_read_then_memory_reset(self):
        card, lab = filled_card()
        self.assertEqual(card.mem_read(0x800, 4), [0x5000_0000 + i for i in range(4)])
        lab.memory_ready_at = lab.now + 50_000
        with self.assertRaises(CardError) as caught:
            card.mem_write(0x900, [1, 2])
        self.assertEqual((caught.exception.code, caught.exception.packet), (0x04, MemWrite(0x900, [1, 2])))


class RawCommandByte(unittest.TestCase):
    def test_byte_goes_out_alone(self):
        card, lab = filled_card()
        results = card.transact([RegRead(REG_ID), raw_command(0x55), RegRead(REG_VERSION)], raise_errors=False)
        self.assertEqual(wire(lab), [("REG_READ", REG_ID), ("UNKNOWN", 0x55), ("REG_READ", REG_VERSION)])
        self.assertEqual(results[0], ID_VALUE)
        self.assertIsInstance(results[1], CardError)
        self.assertEqual(results[1].code, 0x01)
        self.assertEqual(results[2], VERSION_UPGRADE)

    def test_unknown_command_is_raised(self):
        card, lab = filled_card()
        with self.assertRaises(CardError) as caught:
            card.transact([raw_command(0xC3)])
        self.assertEqual(caught.exception.code, 0x01)
        self.assertEqual(card.reg_read(REG_ID), ID_VALUE)


class RealignAfterUnknownCommand(unittest.TestCase):
    def stray_byte(self, card, lab):
        lab.send(b"\x55")
        try:
            card.reg_read(REG_ID)
        except CardError as error:
            self.assertEqual(error.code, 0x01)

    def test_next_calls_get_their_own_answers(self):
        card, lab = filled_card()
        self.stray_byte(card, lab)
        self.assertEqual(card.reg_read(REG_VERSION), VERSION_UPGRADE)
        self.assertEqual(card.reg_read(REG_ID), ID_VALUE)

    def test_packets_in_flight_after_a_stray_byte(self):
        card, lab = filled_card()
        self.stray_byte(card, lab)
        results = card.transact([RegRead(REG_VERSION), MemRead(0x800, 3), RegRead(REG_ID)])
        self.assertEqual(results, [VERSION_UPGRADE, [0x5000_0000, 0x5000_0001, 0x5000_0002], ID_VALUE])


if __name__ == "__main__":
    unittest.main()
