#!/usr/bin/env python3
"""usage: host_registers.py [--check] [--package SERENJE_PKG.sv] [--output REGISTERS.py]"""
import argparse
import difflib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "pkg", "serenje_pkg.sv")
OUTPUT = os.path.join(ROOT, "host", "serenje", "registers.py")

WANTED = re.compile(r"(REG_\w+|PORT_\w+|HOST_\w+|LATENCY_\w+|VERSION_\w+|FLASH_\w+|SDRAM_LOG_BASE|ID_VALUE|PORTS)$")
LOCALPARAM = re.compile(r"^\s*localparam\s+(int|logic\s*(?:\[\s*(\d+)\s*:\s*0\s*\])?)\s+(\w+)\s*=\s*([^;]+);")
ENUM = re.compile(r"typedef\s+enum\s+logic\s*\[[^\]]*\]\s*\{([^}]*)\}\s*record_class_t\s*;", re.S)
MEMBER = re.compile(r"^\s*(CLASS_\w+)\s*=\s*(\S+?)\s*$")
INTEGER = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", re.M)
TYPEDEF = re.compile(r"typedef\s+(?:enum\s+)?logic\s*(?:\[([^\]:]+):\s*0\s*\])?\s*(?:\{[^}]*\})?\s*(\w+)\s*;")
RECORD = re.compile(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*log_record_t\s*;")
RECORD_FIELD = re.compile(r"^\s*(logic\s*(?:\[([^\]:]+):\s*0\s*\])?|\w+_t)\s+(\w+)\s*$")


# the host program reads these, so a package without one cannot give its map
REQUIRED = ("REG_ID", "REG_VERSION", "REG_LOG_WRITTEN", "REG_MEM_STATUS", "PORT_BASE", "PORT_STRIDE", "PORT_CONTROL",
            "PORT_STATISTICS_LOST", "HOST_REG_READ", "HOST_ERROR", "SDRAM_LOG_BASE", "ID_VALUE",
            "VERSION_FIELD_UPGRADE", "VERSION_RELEASE1", "REG_VERSION_HISTOGRAM_BIT", "REG_MEM_STATUS_READY_BIT",
            "PORT_STATUS_RUNNING_BIT", "FLASH_UPDATE_BASE")


class ParseError(Exception):
    pass


def literal(text, where):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(?:\d+)?'([hdbo])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(2), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ParseError("%s: value '%s' is not a plain literal" % (where, text))


def parse(path):
    try:
        source = open(path).read()
    except OSError as error:
        raise ParseError("%s: %s" % (path, error.strerror))
    source = re.sub(r"//[^\n]*", "", source)

    # a constant keeps its declared width, so that it is written with as many hex digits
    constants = {}
    widths = {}
    for number, line in enumerate(source.split("\n"), 1):
        match = LOCALPARAM.match(line)
        if match and WANTED.match(match.group(3)):
            name = match.group(3)
            constants[name] = literal(match.group(4), "%s:%d" % (path, number))
            if match.group(1) != "int":
                widths[name] = int(match.group(2) or 0) + 1
        elif re.match(r"^\s*localparam\b[^=]*\b(%s)\s*=" % WANTED.pattern[:-1], line):
            raise ParseError("%s:%d: localparam is not int or logic [N:0] NAME = literal" % (path, number))

    enum = ENUM.search(source)
    if not enum:
        raise ParseError("%s: no record_class_t enum" % path)
    classes = {}
    for item in enum.group(1).split(","):
        if not item.strip():
            continue
        match = MEMBER.match(item)
        if not match:
            raise ParseError("%s: record_class_t member '%s' is not NAME = VALUE" % (path, item.strip()))
        classes[match.group(1)] = literal(match.group(2), path)

    record = record_fields(source, path)

    for name in REQUIRED:
        if name not in constants:
            raise ParseError("%s: no localparam %s" % (path, name))
    if "CLASS_MARK" not in classes:
        raise ParseError("%s: record_class_t has no CLASS_MARK" % path)
    return constants, widths, classes, record


def width(text, sizes, where):
    # a bound such as 31 or TAG_BITS-1
    match = re.fullmatch(r"\s*(\d+|\w+)\s*(?:-\s*1)?\s*", text)
    if not match:
        raise ParseError("%s: bound '%s' is not N or NAME-1" % (where, text.strip()))
    if match.group(1).isdigit():
        return int(match.group(1)) + 1
    if match.group(1) not in sizes:
        raise ParseError("%s: bound '%s' names no localparam int" % (where, text.strip()))
    return sizes[match.group(1)]


def record_fields(source, path):
    sizes = {name: int(value) for name, value in INTEGER.findall(source)}
    types = {}
    for bound, name in TYPEDEF.findall(source):
        types[name] = width(bound, sizes, path) if bound else 1

    match = RECORD.search(source)
    if not match:
        raise ParseError("%s: no log_record_t struct" % path)
    fields = []
    for item in match.group(1).split(";"):
        if not item.strip():
            continue
        field = RECORD_FIELD.match(item)
        if not field:
            raise ParseError("%s: log_record_t member '%s' is not TYPE NAME" % (path, item.strip()))
        kind, bound, name = field.groups()
        if kind.startswith("logic"):
            bits = width(bound, sizes, path) if bound else 1
        elif kind in types:
            bits = types[kind]
        else:
            raise ParseError("%s: log_record_t member %s has the unknown type %s" % (path, name, kind))
        fields.append((name, bits))

    # a packed struct lists its fields from the top bit down, and word 0 of a record is bits 31:0
    total = sum(bits for _, bits in fields)
    if total != 128:
        raise ParseError("%s: log_record_t is %d bits, not 128" % (path, total))
    layout = {}
    shift = total
    for name, bits in fields:
        shift -= bits
        layout[name] = (shift, bits)
    return layout


def render(constants, widths, classes, record):
    lines = ["# generated by flow/host_registers.py from rtl/pkg/serenje_pkg.sv, not edited by hand", ""]
    groups = [("global registers", lambda name: name.startswith("REG_") and name in widths),
              ("global register fields", lambda name: name.startswith("REG_")),
              ("port registers, offsets from the port base", lambda name: name.startswith("PORT_") and name in widths),
              ("port register fields", lambda name: name.startswith("PORT_")),
              ("host packet bytes", lambda name: name.startswith("HOST_")),
              ("latency window words", lambda name: name.startswith("LATENCY_")),
              ("REG_VERSION of each configuration", lambda name: name.startswith("VERSION_")),
              ("flash commands and layout", lambda name: name.startswith("FLASH_")),
              ("sizes and values", lambda name: True)]
    taken = set()
    for title, member in groups:
        lines.append("# " + title)
        for name, value in constants.items():
            if name in taken or not member(name):
                continue
            if name in widths:
                lines.append("%s = 0x%0*X" % (name, (widths[name] + 3) // 4, value))
            else:
                lines.append("%s = %d" % (name, value))
            taken.add(name)
        lines.append("")
    registers = [name for name in constants if name.startswith("REG_") and name in widths]
    ports = [name for name in constants
             if name.startswith("PORT_") and name in widths and name not in ("PORT_BASE", "PORT_STRIDE")]
    for title, names in (("GLOBAL_REGISTERS", registers), ("PORT_REGISTERS", ports)):
        lines.append("%s = (" % title)
        lines.extend("    \"%s\"," % name for name in names)
        lines.append(")")
        lines.append("")
    lines.append("# log_record_t, bit positions in the 128-bit record")
    for name, (shift, bits) in sorted(record.items(), key=lambda item: item[1][0]):
        name = name.upper().replace("RECORD_", "")
        lines.append("RECORD_%s_SHIFT = %d" % (name, shift))
        lines.append("RECORD_%s_BITS = %d" % (name, bits))
    lines.append("")
    lines.append("# record_class_t")
    for name, value in classes.items():
        lines.append("%s = %d" % (name, value))
    lines.append("")
    lines.append("RECORD_CLASSES = {")
    for name, value in classes.items():
        lines.append("    %d: \"%s\"," % (value, name[len("CLASS_"):]))
    lines.append("}")
    lines.append("")
    lines.append("")
    lines.append("def port_register(port, offset):")
    lines.append("    return PORT_BASE + port * PORT_STRIDE + offset")
    lines.append("")
    lines.append("")
    lines.append("def field(value, shift, bits):")
    lines.append("    return value >> shift & ((1 << bits) - 1)")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the host's register map from the RTL package.")
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    parser.add_argument("--package", default=PACKAGE)
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()

    try:
        text = render(*parse(arguments.package))
    except ParseError as error:
        print("host_registers: %s" % error, file=sys.stderr)
        return 2

    if not arguments.check:
        with open(arguments.output, "w") as output:
            output.write(text)
        return 0

    try:
        committed = open(arguments.output).read()
    except OSError as error:
        print("host_registers: %s: %s" % (arguments.output, error.strerror), file=sys.stderr)
        return 1
    if committed == text:
        print("host_registers: %s matches %s" % (arguments.output, arguments.package))
        return 0
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                               arguments.output, "generated from " + arguments.package))
    print("host_registers: %s differs from what %s gives" % (arguments.output, arguments.package), file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
