from . import registers as reg
from .image import PAGE, PREAMBLE, SLOT_BYTES, ImageError, check_image
from .packets import RegRead, RegWrite

SLOT = reg.FLASH_UPDATE_BASE
POINTER = reg.FLASH_POINTER_BASE
SECTOR = 4096
BLOCK = 65536
POINTER_BYTES = 58
RUN_BYTES = 256

READ = reg.FLASH_READ
READ_STATUS = reg.FLASH_READ_STATUS
WRITE_ENABLE = reg.FLASH_WRITE_ENABLE
PAGE_PROGRAM = reg.FLASH_PAGE_PROGRAM
SECTOR_ERASE = reg.FLASH_SECTOR_ERASE
BLOCK_ERASE = reg.FLASH_BLOCK_ERASE
# a bitstream command inside the pointer file, not a flash opcode
JUMP = 0x7E

CONTROL_SELECT = 1 << reg.REG_FLASH_CONTROL_SELECT_BIT
CONTROL_START = 1 << reg.REG_FLASH_CONTROL_START_BIT
CONTROL_CAPTURE = 1 << reg.REG_FLASH_CONTROL_CAPTURE_BIT
STATUS_BUSY = 1 << reg.REG_FLASH_STATUS_BUSY_BIT
STATUS_REFUSED = 1 << reg.REG_FLASH_STATUS_REFUSED_BIT
BOOT_UNLOCK = 1 << reg.REG_BOOT_POINTER_UNLOCK_BIT

# limits for a real part with margin: page program 0.7 ms typical, 64 KB erase up to 2 s
PROGRAM_CYCLES = 5 * 60_000
SECTOR_ERASE_CYCLES = 400 * 60_000
BLOCK_ERASE_CYCLES = 3000 * 60_000
RUN_CYCLES = 20_000
STATUS_POLL_CYCLES = 600


class FlashError(Exception):
    pass


class FlashRefused(FlashError):
    def __init__(self, opcode, address):
        self.opcode = opcode
        self.address = address
        super().__init__(f"the flash engine refused opcode 0x{opcode:02X} at 0x{address:06X} (REG_FLASH_STATUS bit 1)")


class Flash:
    def __init__(self, card):
        self.card = card
        self.transport = card.transport

    def _status_wait(self):
        start = self.transport.cycles()
        while True:
            status = self.card.reg_read(reg.REG_FLASH_STATUS)
            if not status & STATUS_BUSY:
                return status
            if self.transport.cycles() - start > RUN_CYCLES:
                raise FlashError(f"the flash engine stayed busy for {RUN_CYCLES} bridge cycles")
            self.card.idle(60)

    def shift(self, data, count=None, capture=False):
        count = len(data) if count is None else count
        packets = [RegWrite(reg.REG_FLASH_DATA, byte) for byte in data]
        control = CONTROL_SELECT | CONTROL_START | (CONTROL_CAPTURE if capture else 0)
        packets.append(RegWrite(reg.REG_FLASH_CONTROL, control | (count - 1) << reg.REG_FLASH_CONTROL_COUNT_SHIFT))
        self.card.transact(packets)
        status = self._status_wait()
        if status & STATUS_REFUSED:
            return None
        if not capture:
            return b""
        received = reg.field(status, reg.REG_FLASH_STATUS_RECEIVE_SHIFT, reg.REG_FLASH_STATUS_COUNT_BITS)
        if received != count:
            raise FlashError(f"{received} bytes in the receive buffer after a run of {count}")
        data = self.card.transact([RegRead(reg.REG_FLASH_DATA)] * count)
        return bytes(reg.field(value, 0, reg.REG_FLASH_DATA_BITS) for value in data)

    def deselect(self):
        self.card.reg_write(reg.REG_FLASH_CONTROL, 0)

    def command(self, opcode, address=None, data=b""):
        head = bytes([opcode]) + (address.to_bytes(3, "big") if address is not None else b"")
        if self.shift(head) is None or (data and self.shift(data) is None):
            self.deselect()
            raise FlashRefused(opcode, address or 0)
        self.deselect()

    def wait_ready(self, limit_cycles):
        start = self.transport.cycles()
        while True:
            status = self.shift(bytes([READ_STATUS]), 2, capture=True)
            self.deselect()
            if status is None:
                raise FlashRefused(READ_STATUS, 0)
            if not status[1] & 1:
                return
            if self.transport.cycles() - start > limit_cycles:
                raise FlashError(f"the flash stayed busy for {limit_cycles} bridge cycles")
            self.card.idle(STATUS_POLL_CYCLES)

    def read(self, address, count):
        if self.shift(bytes([READ]) + address.to_bytes(3, "big")) is None:
            self.deselect()
            raise FlashRefused(READ, address)
        data = bytearray()
        while len(data) < count:
            data += self.shift(b"", min(RUN_BYTES, count - len(data)), capture=True)
        self.deselect()
        return bytes(data)

    def program(self, address, data):
        self.command(WRITE_ENABLE)
        self.command(PAGE_PROGRAM, address, data)
        self.wait_ready(PROGRAM_CYCLES)

    def erase(self, opcode, address):
        self.command(WRITE_ENABLE)
        self.command(opcode, address)
        self.wait_ready(BLOCK_ERASE_CYCLES if opcode == BLOCK_ERASE else SECTOR_ERASE_CYCLES)


def check_pointer(pointer):
    if len(pointer) != POINTER_BYTES or pointer[16:20] != PREAMBLE:
        raise FlashError(f"the pointer file is {len(pointer)} bytes without the preamble at byte 16, not a jump command")
    jump = pointer.find(bytes([JUMP, 0, 0, 0, READ]))
    if jump < 0 or int.from_bytes(pointer[jump + 5:jump + 8], "big") != SLOT:
        raise FlashError(f"the pointer file does not jump to the update slot at 0x{SLOT:06X}")


def short_pages(image):
    # the lead page, the bitstream header page and the last page
    last = (len(image) - 1) // PAGE * PAGE
    return sorted({0, PAGE, last})


def check_short(image):
    if len(image) > SLOT_BYTES:
        raise ImageError(f"the image is {len(image)} bytes, more than the 4 MB update slot")
    if len(image) < 2 * PAGE:
        raise ImageError(f"the image is {len(image)} bytes, shorter than its lead and header pages")
    if image[:PAGE] != b"\xff" * PAGE:
        raise ImageError("the image does not begin with an erased lead page")
    header = image[PAGE:2 * PAGE]
    if header[:2] != b"\xff\x00" or PREAMBLE not in header:
        raise ImageError("the second page holds no bitstream header and preamble")


def update(card, image, pointer, short_image=False, restart=False, report=print):
    transport = card.transport
    if short_image and not transport.allows_short_image:
        raise FlashError("--short-image writes a partial image that cannot boot, and only the simulated card takes it")

    # step 3 is done first, so that nothing is erased for an image that would be refused
    if short_image:
        check_short(image)
        pages = short_pages(image)
        report(f"image          {len(image)} bytes, short update of pages at "
               + ", ".join(f"0x{SLOT + page:06X}" for page in pages))
    else:
        info = check_image(image)
        if not info.lead_page:
            raise ImageError("the image has no erased lead page, so it is a bitstream and not update.bin")
        pages = list(range(0, len(image), PAGE))
        report(f"image          {info.length} bytes, IDCODE 0x{info.idcode:08X}, {info.frames} frames, "
               f"{info.crc_checks} CRCs and the closing CRC match")
    check_pointer(pointer)

    flash = Flash(card)
    flash.deselect()
    flash.wait_ready(BLOCK_ERASE_CYCLES)

    def wanted(page):
        return image[page:page + PAGE]

    # step 1, by 64 KB block on a restart and by sector on a resume
    programmed = 0
    if restart:
        for block in sorted({page // BLOCK * BLOCK for page in pages}):
            flash.erase(BLOCK_ERASE, SLOT + block)
        dirty = pages
    else:
        dirty = []
        sectors = {}
        for page in pages:
            sectors.setdefault(page // SECTOR * SECTOR, []).append(page)
        for sector, members in sorted(sectors.items()):
            current = {page: flash.read(SLOT + page, len(wanted(page))) for page in members}
            if all(current[page] == wanted(page) for page in members):
                continue
            if not all(current[page] == b"\xff" * len(current[page]) for page in members):
                flash.erase(SECTOR_ERASE, SLOT + sector)
            dirty += members
        report(f"resume         {len(dirty)} of {len(pages)} pages to write")
    for page in dirty:
        data = wanted(page)
        if data != b"\xff" * len(data):
            flash.program(SLOT + page, data)
            programmed += 1
    report(f"program        {programmed} pages written, erased pages skipped")

    # step 2
    for page in pages:
        if flash.read(SLOT + page, len(wanted(page))) != wanted(page):
            raise FlashError(f"the update slot page at 0x{SLOT + page:06X} reads back wrong")
    report(f"read back      {len(pages)} pages match the image")

    # steps 4 and 5
    if not restart and flash.read(POINTER, len(pointer)) == pointer:
        report("pointer        already names the update slot")
        return
    card.reg_write(reg.REG_BOOT, BOOT_UNLOCK)
    flash.erase(SECTOR_ERASE, POINTER)
    if card.reg_read(reg.REG_BOOT) & BOOT_UNLOCK:
        raise FlashError("the pointer unlock was not cleared by the erase of the pointer block")
    card.reg_write(reg.REG_BOOT, BOOT_UNLOCK)
    flash.program(POINTER, pointer)
    if flash.read(POINTER, len(pointer)) != pointer:
        raise FlashError("the boot pointer reads back wrong")
    report("pointer        written and read back, the update loads at the next power-on or PROGRAMN")
