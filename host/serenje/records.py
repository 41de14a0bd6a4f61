import json
import os
import struct
from dataclasses import dataclass

from . import registers

CLASS_NAMES = dict(registers.RECORD_CLASSES)
CLASS_CODES = {name: code for code, name in CLASS_NAMES.items()}
RECORD_BYTES = 16

MARK_REASONS = {1: "core_reset", 2: "trigger", 3: "log_clear"}
HEX_DETAILS = {"address", "header", "received", "expected"}
MARK_HOST_TRIGGER = 4

# names of detail_a and detail_b by class, from the specification's record table
DETAILS = {
    "TRACE": ("address", "latency"),
    "UNEXPECTED_TAG": ("header", None),
    "DUPLICATE": ("header", "address"),
    "STALE_EPOCH": ("header", "address"),
    "GAP_OVERRUN": ("header", "address"),
    "ORDER": ("header", "address"),
    "MISCOMPARE": ("received", "expected"),
    "BAD_STATUS": ("header", "address"),
    "LATE": ("address", "latency"),
    "TIMEOUT": ("address", "timeout"),
    "RETRAIN": ("address", None),
    "REPAIR_FAILED": ("address", "cuts"),
    "MALFORMED": ("header", None),
    "MARK": ("reason", "argument"),
}


def class_name(code):
    return CLASS_NAMES.get(code, f"CLASS_{code}")


@dataclass
class Record:
    record_class: int
    port: int
    primary: int
    op: int
    tag: int
    gen: int
    id: int
    epoch: int
    offset: int
    time_stamp: int
    detail_a: int
    detail_b: int
    index: int | None = None

    @property
    def class_name(self):
        return class_name(self.record_class)

    def details(self):
        names = DETAILS.get(self.class_name, ("detail_a", "detail_b"))
        return {name: value for name, value in zip(names, (self.detail_a, self.detail_b)) if name}


def layout(name):
    key = name.replace("record_", "").upper()
    return getattr(registers, f"RECORD_{key}_SHIFT"), getattr(registers, f"RECORD_{key}_BITS")


FIELDS = {name: layout(name) for name in ("record_class", "port", "primary", "op", "tag", "gen", "id", "epoch",
                                          "offset", "time_stamp", "detail_a", "detail_b")}


def decode(data, index=None):
    if isinstance(data, (bytes, bytearray, memoryview)):
        if len(data) != RECORD_BYTES:
            raise ValueError(f"a record is {RECORD_BYTES} bytes, not {len(data)}")
    else:
        words = list(data)
        if len(words) != 4:
            raise ValueError(f"a record is 4 words, not {len(words)}")
        data = struct.pack("<4I", *words)
    value = int.from_bytes(data, "little")
    fields = {name: registers.field(value, shift, bits) for name, (shift, bits) in FIELDS.items()}
    return Record(**fields, index=index)


def encode(record):
    value = 0
    for name, (shift, bits) in FIELDS.items():
        value |= (getattr(record, name) & ((1 << bits) - 1)) << shift
    return value.to_bytes(RECORD_BYTES, "little")


def to_text(record):
    index = "-" if record.index is None else str(record.index)
    return (f"{index} {record.class_name} port={record.port} primary={record.primary} op={record.op} "
            f"tag={record.tag} gen={record.gen} id={record.id} epoch={record.epoch} offset={record.offset} "
            f"time={record.time_stamp} detail_a=0x{record.detail_a:08X} detail_b=0x{record.detail_b:08X}")


def to_json(record):
    return json.dumps({"index": record.index, "class": record.class_name, "code": record.record_class,
                       "port": record.port, "primary": record.primary, "op": record.op, "tag": record.tag,
                       "gen": record.gen, "id": record.id, "epoch": record.epoch, "offset": record.offset,
                       "time_stamp": record.time_stamp, "detail_a": record.detail_a, "detail_b": record.detail_b},
                      separators=(", ", ": "))


def to_detail(record):
    fields = []
    for name, value in record.details().items():
        if name in HEX_DETAILS:
            fields.append(f"{name}=0x{value:08X}")
        elif name == "reason":
            fields.append("reason=" + MARK_REASONS.get(value, f"unknown_{value}"))
        elif name == "argument" and record.detail_a == 2:
            fields.append("trigger=" + ("host" if value == MARK_HOST_TRIGGER else f"port_{value}"))
        else:
            fields.append(f"{name}={value}")
    return " ".join([to_text(record)] + fields)


def bookkeeping_path(path):
    return path + ".json"


def read_bookkeeping(path):
    with open(bookkeeping_path(path)) as source:
        return json.load(source)


def read_ring_file(path):
    try:
        book = read_bookkeeping(path)
    except FileNotFoundError:
        book = {"first_index": 0, "gaps": []}
    gaps = sorted((int(first), int(count)) for first, count in book.get("gaps", []))
    index = int(book.get("first_index", 0))
    size = os.path.getsize(path)
    if size % RECORD_BYTES:
        raise ValueError(f"{path}: {size} bytes is not a whole number of {RECORD_BYTES}-byte records")

    with open(path, "rb") as source:
        while True:
            data = source.read(RECORD_BYTES * 4096)
            if not data:
                return
            for start in range(0, len(data), RECORD_BYTES):
                while gaps and gaps[0][0] <= index:
                    first, count = gaps.pop(0)
                    index = max(index, first + count)
                yield decode(data[start:start + RECORD_BYTES], index)
                index += 1
