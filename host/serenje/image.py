from dataclasses import dataclass, field

from . import registers

PAGE = 256
SLOT_BYTES = registers.FLASH_UPDATE_LAST - registers.FLASH_UPDATE_BASE + 1
PREAMBLE = bytes.fromhex("ffffbdb3")
IDCODE = 0x41113043
FRAMES = 13294
FRAME_BYTES = 142
EBR_FRAME_BYTES = 9
DEVICE = "LFE5U-85F"

DUMMY = 0xFF
LSC_RESET_CRC = 0x3B
VERIFY_ID = 0xE2
LSC_PROG_CNTRL0 = 0x22
LSC_INIT_ADDRESS = 0x46
LSC_WRITE_ADDRESS = 0xB4
LSC_PROG_INCR_RTI = 0x82
LSC_PROG_INCR_CMP = 0xB8
ISC_PROGRAM_USERCODE = 0xC2
ISC_PROGRAM_SECURITY = 0xCE
ISC_PROGRAM_DONE = 0x5E
EBR_ADDRESS = 0xF6
LSC_EBR_WRITE = 0xB2

# command byte, then 24 bits of information and a 32-bit operand
WORD_COMMANDS = {VERIFY_ID: "VERIFY_ID", LSC_PROG_CNTRL0: "LSC_PROG_CNTRL0", LSC_WRITE_ADDRESS: "LSC_WRITE_ADDRESS",
                 ISC_PROGRAM_USERCODE: "ISC_PROGRAM_USERCODE", EBR_ADDRESS: "EBR_ADDRESS"}
PLAIN_COMMANDS = {LSC_RESET_CRC: "LSC_RESET_CRC", LSC_INIT_ADDRESS: "LSC_INIT_ADDRESS",
                  ISC_PROGRAM_SECURITY: "ISC_PROGRAM_SECURITY", ISC_PROGRAM_DONE: "ISC_PROGRAM_DONE"}


class ImageError(Exception):
    pass


@dataclass
class ImageInfo:
    idcode: int
    frames: int
    crc_ok: bool
    length: int
    lead_page: bool = False
    crc_checks: int = 0
    ebr_blocks: int = 0
    usercode: int | None = None
    done_offset: int = 0
    metadata: list = field(default_factory=list)


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x8005) & 0xFFFF if crc & 0x8000 else crc << 1 & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = crc_table()


def crc16(data, crc=0):
    table = CRC_TABLE
    for byte in data:
        crc = (crc << 8 & 0xFFFF) ^ table[(crc >> 8) ^ byte]
    return crc


class Reader:
    def __init__(self, data, start):
        self.data = data
        self.position = start
        self.crc = 0
        self.checks = 0
        self.unchecked = None

    def take(self, count, what):
        if self.position + count > len(self.data):
            raise ImageError(f"the image ends at byte {len(self.data)} inside {what}")
        chunk = self.data[self.position:self.position + count]
        self.position += count
        self.crc = crc16(chunk, self.crc)
        return chunk

    def skip(self, count, what):
        if self.position + count > len(self.data):
            raise ImageError(f"the image ends at byte {len(self.data)} inside {what}")
        self.position += count

    def check(self, what):
        if self.position + 2 > len(self.data):
            raise ImageError(f"the image ends at byte {len(self.data)} before the CRC of {what}")
        stored = int.from_bytes(self.data[self.position:self.position + 2], "big")
        if stored != self.crc:
            raise ImageError(f"CRC of {what} at byte {self.position} is 0x{stored:04X}, computed 0x{self.crc:04X}")
        self.position += 2
        self.crc = 0
        self.checks += 1
        self.unchecked = None


def check_image(data):
    data = bytes(data)
    if len(data) > SLOT_BYTES:
        raise ImageError(f"the image is {len(data)} bytes, more than the 4 MB update slot")

    # update.bin carries one erased page ahead of the bitstream
    lead_page = data[:PAGE] == b"\xff" * PAGE
    start = PAGE if lead_page else 0
    if data[start:start + 2] != b"\xff\x00":
        raise ImageError(f"no bitstream header (FF 00) at byte {start}")
    end = data.find(b"\x00\xff", start + 2)
    if end < 0:
        raise ImageError("the bitstream header is not closed")
    metadata = [text.decode("ascii", "replace") for text in data[start + 2:end].split(b"\x00")]
    preamble = data.find(PREAMBLE, end)
    if preamble < 0:
        raise ImageError("no preamble 0xFFFFBDB3")

    reader = Reader(data, preamble + len(PREAMBLE))
    idcode = None
    frames = None
    usercode = None
    ebr_blocks = 0
    done = None
    while reader.position < len(data):
        at = reader.position
        command = reader.take(1, "a command")[0]
        if command == DUMMY:
            continue
        if done is not None:
            raise ImageError(f"command 0x{command:02X} at byte {at} after ISC_PROGRAM_DONE")
        if command == ISC_PROGRAM_DONE and reader.unchecked is not None:
            raise ImageError(f"no closing CRC covers the command at byte {reader.unchecked}")
        if command != ISC_PROGRAM_DONE and reader.unchecked is None:
            reader.unchecked = at

        if command in PLAIN_COMMANDS:
            reader.take(3, PLAIN_COMMANDS[command])
            if command == LSC_RESET_CRC:
                reader.crc = 0
            elif command == ISC_PROGRAM_DONE:
                done = at
            continue

        if command in WORD_COMMANDS:
            name = WORD_COMMANDS[command]
            information = reader.take(3, name)
            operand = int.from_bytes(reader.take(4, name), "big")
            if command == VERIFY_ID:
                idcode = operand
                if idcode != IDCODE:
                    raise ImageError(f"VERIFY_ID names IDCODE 0x{idcode:08X}, not the {DEVICE}'s 0x{IDCODE:08X}")
            elif command == ISC_PROGRAM_USERCODE:
                usercode = operand
            elif command == EBR_ADDRESS:
                ebr_blocks += 1
            if information[0] & 0x80:
                reader.check(f"{name} at byte {at}")
            continue

        if command == LSC_PROG_INCR_CMP:
            raise ImageError("the image is compressed, and the update slot takes only uncompressed images")

        if command in (LSC_PROG_INCR_RTI, LSC_EBR_WRITE):
            if idcode is None:
                raise ImageError(f"configuration data at byte {at} before VERIFY_ID")
            name = "LSC_PROG_INCR_RTI" if command == LSC_PROG_INCR_RTI else "LSC_EBR_WRITE"
            information = reader.take(3, name)
            count = int.from_bytes(information[1:3], "big")
            dummies = information[0] & 0x0F
            at_end = information[0] & 0x40
            size = FRAME_BYTES if command == LSC_PROG_INCR_RTI else EBR_FRAME_BYTES
            if command == LSC_PROG_INCR_RTI:
                if frames is not None:
                    raise ImageError(f"a second {name} at byte {at}")
                frames = count
                if frames != FRAMES:
                    raise ImageError(f"{name} writes {frames} frames, not the {DEVICE}'s {FRAMES}")
            for frame in range(count):
                reader.take(size, f"frame {frame} of {name} at byte {at}")
                if not at_end:
                    reader.check(f"frame {frame} of {name} at byte {at}")
                reader.take(dummies, f"frame {frame} of {name} at byte {at}")
            if at_end:
                reader.check(f"{name} at byte {at}")
            if command == LSC_PROG_INCR_RTI:
                # room for the security and SED words, left as dummy bytes and outside the CRC
                for room in (4, 8):
                    if data[reader.position:reader.position + 1] == b"\xff":
                        reader.skip(room, "the words after the frames")
                    else:
                        reader.take(room, "the words after the frames")
            continue

        raise ImageError(f"unknown command 0x{command:02X} at byte {at}")

    if idcode is None:
        raise ImageError("no VERIFY_ID command")
    if frames is None:
        raise ImageError("no configuration frames (LSC_PROG_INCR_RTI)")
    if done is None:
        raise ImageError("the image ends without ISC_PROGRAM_DONE")
    return ImageInfo(idcode=idcode, frames=frames, crc_ok=True, length=len(data), lead_page=lead_page,
                     crc_checks=reader.checks, ebr_blocks=ebr_blocks, usercode=usercode, done_offset=done,
                     metadata=metadata)


def main(arguments=None):
    import sys
    arguments = sys.argv[1:] if arguments is None else arguments
    if len(arguments) != 1:
        sys.exit("usage: python3 -m serenje.image IMAGE")
    try:
        with open(arguments[0], "rb") as source:
            info = check_image(source.read())
    except OSError as error:
        sys.exit(f"{arguments[0]}: {error.strerror}")
    except ImageError as error:
        sys.exit(f"{arguments[0]}: {error}")
    print(f"{arguments[0]}: {info.length} bytes{' with its lead page' if info.lead_page else ''}, IDCODE "
          f"0x{info.idcode:08X}, {info.frames} frames, {info.ebr_blocks} EBR blocks, {info.crc_checks} CRCs match")


if __name__ == "__main__":
    main()
