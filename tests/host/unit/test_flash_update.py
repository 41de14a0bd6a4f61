import functools
import unittest

import bitstream
from common import build_folder
from lab_card import LabCard, REG_BOOT, SpiFlash, UsbLabCard, serenje
from test_image import update_image

SLOT = 0x50_0000
SLOT_BYTES = 0x40_0000
PAGE = 256
SECTOR = 4096
BLOCK = 65536
READ, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE = 0x03, 0x02, 0x20, 0xD8


def jump(address):
    return (b"\xff" * 16 + bytes.fromhex("ffffbdb3") + b"\xff" * 4 + bytes([0x22, 0, 0, 0, 0, 0, 0, 0])
            + bytes([0x7E, 0, 0, 0, READ]) + address.to_bytes(3, "big") + b"\xff" * 18)


POINTER = jump(SLOT)
OLD_POINTER = jump(0x10_0000)


@functools.lru_cache(maxsize=None)
def files(name, image=None, pointer=POINTER):
    folder = build_folder() / "flash" / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "update.bin").write_bytes(image if image is not None else update_image()[0])
    (folder / "pointer.bin").write_bytes(pointer)
    return str(folder / "update.bin"), str(folder / "pointer.bin")


def short_pages(image):
    last = (len(image) - 1) // PAGE * PAGE
    return [0, PAGE, last]


def flash_with_old_pointer():
    device = SpiFlash()
    device.data[:len(OLD_POINTER)] = OLD_POINTER
    return device


def commands(device, opcode):
    return [address for code, address in device.commands if code == opcode]


def position(device, opcode, predicate):
    for index, (code, address) in enumerate(device.commands):
        if code == opcode and predicate(address):
            return index
    return None


class ShortUpdate(unittest.TestCase):
    def setUp(self):
        self.image = update_image()[0]
        self.pages = [SLOT + offset for offset in short_pages(self.image)]
        self.update, self.pointer = files("good")

    def flash(self, lab, *options):
        return serenje(lab, "flash", self.update, self.pointer, "--short-image", *options)

    def assert_written(self, device):
        for page in self.pages:
            wanted = self.image[page - SLOT:page - SLOT + PAGE]
            self.assertEqual(bytes(device.data[page:page + len(wanted)]), wanted, "page 0x%x" % page)
        self.assertEqual(bytes(device.data[:len(POINTER)]), POINTER)

    def test_five_steps_in_order(self):
        device = flash_with_old_pointer()
        lab = LabCard(flash=device)
        status, output, errors = self.flash(lab)
        self.assertEqual(status, 0, output + errors)
        self.assert_written(device)

        # lead page erased, so never programmed
        slot_programs = [address for address in commands(device, PAGE_PROGRAM) if address >= SLOT]
        self.assertEqual(sorted(slot_programs), self.pages[1:])

        last_program = max(i for i, (code, address) in enumerate(device.commands)
                           if code == PAGE_PROGRAM and address >= SLOT)
        read_back = [address & ~(PAGE - 1) for code, address in device.commands[last_program:]
                     if code == READ and address >= SLOT]
        for page in self.pages:
            self.assertIn(page, read_back, "page 0x%x not read back after programming" % page)

        pointer_erase = position(device, SECTOR_ERASE, lambda address: address < BLOCK)
        pointer_program = position(device, PAGE_PROGRAM, lambda address: address < BLOCK)
        self.assertIsNotNone(pointer_erase)
        self.assertGreater(pointer_erase, last_program)
        self.assertGreater(pointer_program, pointer_erase)
        self.assertTrue(any(code == READ and address < len(POINTER)
                            for code, address in device.commands[pointer_program:]), "pointer not read back")

        # unlock set for the erase, seen cleared, and set again for the program
        unlocks = [value for value in lab.writes_to(REG_BOOT) if value & 2]
        self.assertGreaterEqual(len(unlocks), 2)
        self.assertEqual(lab.boot & 2, 0)

    def test_interrupted_then_resumed(self):
        device = flash_with_old_pointer()
        lab = LabCard(flash=device)
        lab.break_after_programs = 1
        status, output, errors = self.flash(lab)
        self.assertEqual(status, 1, output)
        self.assertEqual(bytes(device.data[:len(OLD_POINTER)]), OLD_POINTER, "pointer changed by a cut update")
        done = list(device.programs)

        device.erases, device.programs, device.commands = [], [], []
        status, output, errors = self.flash(LabCard(flash=device))
        self.assertEqual(status, 0, output + errors)
        self.assert_written(device)
        self.assertEqual([address for address, _ in device.erases if address >= SLOT], [],
                         "a resume erased a sector that matched or was erased")
        again = [address for address in device.programs if address >= SLOT]
        self.assertEqual(set(again) & set(done), set(), "a resume programmed a matching page again")
        self.assertEqual(sorted(again), self.pages[2:])

    def test_cut_inside_a_page_then_resumed(self):
        device = flash_with_old_pointer()
        device.cut_after_programs = 0
        lab = LabCard(flash=device)
        lab.break_after_programs = 1
        self.assertEqual(self.flash(lab)[0], 1)
        header = self.pages[1]
        self.assertNotEqual(bytes(device.data[header:header + PAGE]), self.image[PAGE:2 * PAGE])

        device.cut_after_programs = None
        device.erases, device.programs, device.commands = [], [], []
        status, output, errors = self.flash(LabCard(flash=device))
        self.assertEqual(status, 0, output + errors)
        self.assert_written(device)
        self.assertIn((SLOT, SECTOR), device.erases, "the half-programmed sector was not erased")

    def test_stale_sector_is_erased(self):
        device = flash_with_old_pointer()
        last = self.pages[2] & ~(SECTOR - 1)
        device.data[last:last + SECTOR] = bytes(range(256)) * 16
        status, output, errors = self.flash(LabCard(flash=device))
        self.assertEqual(status, 0, output + errors)
        self.assert_written(device)
        erased = [address for address, size in device.erases if address >= SLOT]
        self.assertEqual(erased, [last])

    def test_restart_erases_blocks_first(self):
        device = flash_with_old_pointer()
        for page in self.pages:
            offset = page - SLOT
            device.data[page:page + PAGE] = self.image[offset:offset + PAGE]
        status, output, errors = self.flash(LabCard(flash=device), "--restart")
        self.assertEqual(status, 0, output + errors)
        self.assert_written(device)
        blocks = {page & ~(BLOCK - 1) for page in self.pages}
        erased = commands(device, BLOCK_ERASE)
        self.assertTrue(blocks <= set(erased), "blocks 0x%s not erased" % blocks)
        for block in blocks:
            first_program = position(device, PAGE_PROGRAM, lambda address: block <= address < block + BLOCK)
            self.assertLess(position(device, BLOCK_ERASE, lambda address: address == block), first_program)
        self.assertEqual(commands(device, SECTOR_ERASE), [0], "only the pointer sector takes a 4 KB erase")

    def test_matching_update_and_pointer_left_alone(self):
        device = SpiFlash()
        self.assertEqual(self.flash(LabCard(flash=device))[0], 0)
        device.erases, device.programs, device.commands = [], [], []
        status, output, errors = self.flash(LabCard(flash=device))
        self.assertEqual(status, 0, output + errors)
        self.assertEqual((device.erases, device.programs), ([], []))
        self.assert_written(device)

    def test_read_back_fault_stops_before_the_pointer(self):
        device = flash_with_old_pointer()
        wrong = self.pages[2] + 17
        device.stuck[wrong] = (0x08, ~self.image[wrong - SLOT] & 0x08)
        status, output, errors = self.flash(LabCard(flash=device))
        self.assertEqual(status, 1, output)
        self.assertIn("%X" % (wrong & ~(PAGE - 1)), (output + errors).upper())
        self.assertEqual(bytes(device.data[:len(OLD_POINTER)]), OLD_POINTER)
        self.assertEqual([address for address, _ in device.erases if address < BLOCK], [])

    def test_refused_over_usb(self):
        device = flash_with_old_pointer()
        lab = UsbLabCard(flash=device)
        status, output, errors = self.flash(lab)
        self.assertEqual(status, 1, output)
        self.assertEqual((device.erases, device.programs), ([], []))
        self.assertEqual(lab.writes_to(REG_BOOT), [])

    def test_short_checks(self):
        changed = bytearray(self.image)
        changed[5] = 0x00
        lead = files("lead", bytes(changed))
        changed = bytearray(self.image)
        changed[PAGE:PAGE + 2] = b"\x00\x00"
        header = files("header", bytes(changed))
        for name, (update, pointer) in (("lead page", lead), ("header", header)):
            with self.subTest(name):
                device = SpiFlash()
                status, output, _ = serenje(LabCard(flash=device), "flash", update, pointer, "--short-image")
                self.assertEqual(status, 1, output)
                self.assertEqual((device.erases, device.programs), ([], []))


class Refusals(unittest.TestCase):
    def refused(self, image, pointer=POINTER, *options):
        update, pointer_file = files("refused-%d-%s" % (len(image), hash(image) & 0xFFFF), image, pointer)
        device = flash_with_old_pointer()
        lab = LabCard(flash=device)
        status, output, errors = serenje(lab, "flash", update, pointer_file, *options)
        self.assertEqual(status, 1, output)
        self.assertTrue(errors.strip(), "no message")
        self.assertEqual((device.erases, device.programs), ([], []), "flash touched by a refused update")
        self.assertEqual(lab.writes_to(REG_BOOT), [])
        return errors

    def test_image_larger_than_the_slot(self):
        image = update_image()[0]
        self.refused(image + b"\xff" * (SLOT_BYTES - len(image) + 1))

    def test_image_failing_its_check(self):
        image = update_image()[0]
        layout = bitstream.scan(image)
        flipped = bytearray(image)
        flipped[layout.closing_crc_at + 1] ^= 0x08
        self.refused(bytes(flipped))

    def test_image_cut_at_a_frame_boundary(self):
        image = update_image()[0]
        layout = bitstream.scan(image)
        self.refused(image[:layout.frames[13_000]])

    def test_pointer_to_the_golden_image(self):
        self.refused(update_image()[0], OLD_POINTER)

    def test_pointer_of_the_wrong_length(self):
        self.refused(update_image()[0], POINTER + b"\xff")


class WholeImage(unittest.TestCase):
    def test_every_page_written_and_read_back(self):
        image = update_image()[0]
        update, pointer = files("good")
        device = flash_with_old_pointer()
        status, output, errors = serenje(LabCard(flash=device), "flash", update, pointer)
        self.assertEqual(status, 0, output + errors)
        self.assertTrue(bytes(device.data[SLOT:SLOT + len(image)]) == image, "slot differs from the image")
        self.assertEqual(bytes(device.data[:len(POINTER)]), POINTER)
        pages = range(0, len(image), PAGE)
        erased = {SLOT + page for page in pages if image[page:page + PAGE] == b"\xff" * len(image[page:page + PAGE])}
        programmed = {address for address in device.programs if address >= SLOT}
        self.assertEqual(programmed, {SLOT + page for page in pages} - erased)
        last_program = max(i for i, (code, address) in enumerate(device.commands)
                           if code == PAGE_PROGRAM and address >= SLOT)
        read = {address & ~(PAGE - 1) for code, address in device.commands[last_program:]
                if code == READ and address >= SLOT}
        self.assertTrue({SLOT + page for page in pages} <= read, "pages not read back after programming")


if __name__ == "__main__":
    unittest.main()
