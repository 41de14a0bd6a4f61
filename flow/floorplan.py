#!/usr/bin/env python3
"""Where each unit of a routed run was placed, as a table and a small PNG."""
import collections
import json
import math
import os
import re
import struct
import sys
import zlib

# LFE5U-85F tile grid, X grows to the right and Y downwards from the top edge
COLUMNS = 126
ROWS = 95
SCALE = 4

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
MEMORY = {"DP16KD", "PDPW16KD"}

COLOURS = {
    "port 0": (31, 119, 180),
    "port 1": (23, 190, 207),
    "port 2": (214, 39, 40),
    "port 3": (255, 127, 14),
    "memory": (44, 160, 44),
    "host": (148, 103, 189),
    "merge": (140, 86, 75),
    "other": (127, 127, 127),
}
# Boxes (x0, y0, x1, y1, inclusive) of the planned floorplan. The placement report measures
# against them, and nextpnr applies them when this file is given to --pre-place.
REGIONS = collections.OrderedDict([
    ("port[0]", (1, 1, 62, 46)),
    ("port[1]", (1, 47, 62, 93)),
    ("port[2]", (63, 1, 124, 46)),
    ("port[3]", (63, 47, 124, 93)),
    ("top", (42, 1, 83, 31)),
    ("corner", (24, 44, 40, 62)),
    ("mem_side", (46, 12, 78, 40)),
])
TOP_UNITS = ("memory", "host", "merge", "registers", "flash")

# the mem-clock flops that the arbiter's pick and grant reach in one cycle
MEM_SIDE = re.compile(r"^core\.memory\.(arbiter|core_client\[\d\]\.port|host_port|port_reset_copy\[\d\])\.")
MEM_CLOCK = ("mem_clock", "$glbnet$mem_clock")

EMPTY = (255, 255, 255)
BLOCK_RAM = (0, 0, 0)


def unit_of(cell):
    if cell.startswith("$"):
        return None
    parts = cell.split(".")[:-1]
    if parts and parts[0] == "core":
        parts = parts[1:]
    if not parts:
        return None
    if re.match(r"^port\[\d\]$", parts[0]) and len(parts) > 1:
        return "%s.%s" % (parts[0], parts[1])
    return parts[0]


def colour_group(unit):
    match = re.match(r"^port\[(\d)\]", unit)
    if match:
        return "port " + match.group(1)
    if unit in ("memory",):
        return "memory"
    if unit in ("host", "registers", "flash"):
        return "host"
    if unit in ("merge",):
        return "merge"
    return "other"


def load(folder):
    path = os.path.join(folder, "routed.json")
    if not os.path.exists(path):
        sys.exit("floorplan: missing %s" % path)
    module = next(iter(json.load(open(path))["modules"].values()))
    placed = {}
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if cell["type"] not in LOGIC | MEMORY or not bel:
            continue
        match = re.match(r"^X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("floorplan: cannot read BEL %s of %s" % (bel, name))
        x, y = int(match.group(1)), int(match.group(2))
        if x >= COLUMNS or y >= ROWS:
            sys.exit("floorplan: %s at X%d/Y%d is outside the LFE5U-85F grid" % (name, x, y))
        placed[name] = (cell["type"], x, y)
    return module, placed


def assign(module, placed):
    """Unit of every placed cell. Cells that nextpnr created lost their hierarchy, so they take the
    unit most of their neighbours on small nets belong to."""
    units = {name: unit_of(name) for name in placed}
    members = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    members[bit].append(name)
    for name in [n for n, u in units.items() if u is None]:
        votes = collections.Counter()
        for bits in module["cells"][name]["connections"].values():
            for bit in bits:
                if isinstance(bit, int) and len(members[bit]) <= 16:
                    votes.update(unit_of(other) for other in members[bit] if unit_of(other))
        units[name] = votes.most_common(1)[0][0] if votes else "unassigned"
    return units


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def statistics(placed, units):
    table = []
    by_unit = collections.defaultdict(list)
    for name, (kind, x, y) in placed.items():
        by_unit[units[name]].append((kind, x, y))
    for unit, cells in sorted(by_unit.items()):
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
        spread_x = math.sqrt(sum((x - mean_x) ** 2 for x in xs) / len(xs))
        spread_y = math.sqrt(sum((y - mean_y) ** 2 for y in ys) / len(ys))
        third = inside_share(unit, xs, ys)
        kinds = collections.Counter(kind for kind, _, _ in cells)
        table.append((unit, kinds["TRELLIS_COMB"], kinds["TRELLIS_FF"], sum(kinds[k] for k in MEMORY),
                      mean_x, mean_y, spread_x, spread_y,
                      "%d-%d" % (percentile(xs, 0.05), percentile(xs, 0.95)),
                      "%d-%d" % (percentile(ys, 0.05), percentile(ys, 0.95)), third))
    return table


def region_of(unit):
    match = re.match(r"^(port\[\d\])\.", unit)
    if match:
        return match.group(1)
    return "top" if unit in TOP_UNITS else None


def inside_share(unit, xs, ys):
    """Share of a unit's cells inside the box the floorplan gives it."""
    region = region_of(unit)
    if region is None:
        return None
    x0, y0, x1, y1 = REGIONS[region]
    inside = [x0 <= x <= x1 and y0 <= y <= y1 for x, y in zip(xs, ys)]
    return 100.0 * sum(inside) / len(inside)


def clock_of(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    return str(port.net.name) if port is not None and port.net is not None else None


def driving_groups(cells, flops):
    """The LUT that drives each flop's data input, with every cell of its carry chain or LUT RAM."""
    group = set()
    pending = []
    for name in flops:
        port = cells[name].ports["DI"] if "DI" in cells[name].ports else None
        driver = port.net.driver.cell if port is not None and port.net is not None else None
        if driver is not None and str(driver.type) == "TRELLIS_COMB":
            pending.append(str(driver.name))
    while pending:
        name = pending.pop()
        if name in group:
            continue
        group.add(name)
        for port_name in ("FCI", "FCO", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WD2", "WD3",
                          "WDI0", "WDI1", "WDI2", "WDI3", "WADO0", "WADO1", "WADO2", "WADO3",
                          "WDO0", "WDO1", "WDO2", "WDO3"):
            if port_name not in cells[name].ports or cells[name].ports[port_name].net is None:
                continue
            # nextpnr's iterators take no second iter(), so no comprehension is used here
            net = cells[name].ports[port_name].net
            neighbours = [net.driver.cell]
            for user in net.users:
                neighbours.append(user.cell)
            for other in neighbours:
                if other is not None and str(other.type) in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                    pending.append(str(other.name))
    return group


def constrain(context, units):
    """Region constraints for a --pre-place script, limited to the named units."""
    for region, (x0, y0, x1, y1) in REGIONS.items():
        context.createRectangularRegion(region, x0, y0, x1, y1)

    # Only flops and block RAMs are boxed, and the LUTs follow them. A LUT may carry the name of
    # another port's net while it feeds this port's flop, and boxing both would split a pair that
    # nextpnr places as one.
    counts = collections.Counter()
    boxed = set()
    cells = {}
    for name, cell in context.cells:
        cells[name] = cell
        unit = unit_of(name)
        region = region_of(unit) if unit else None
        if str(cell.type) not in ("TRELLIS_FF",) + tuple(MEMORY):
            continue
        if region and unit.split(".")[-1] in units:
            context.constrainCellToRegion(name, region)
            counts[region] += 1

        # The inhibit of CS# and DQM in bank 8 is held half way between the controller and that corner, so
        # that neither of its routes takes a whole mem cycle.
        if "corner_inhibit_copy" in name:
            context.constrainCellToRegion(name, "corner")
            counts["corner"] += 1

        # only the mem side of the memory ports joins the arbiter, so the clients' own flops and every
        # block RAM stay free, and the distance to a client is crossed by the queues' pointers
        if MEM_SIDE.match(name) and clock_of(cell) in MEM_CLOCK:
            boxed.add(name)

    # nextpnr packs a flop with the LUT, carry chain or LUT RAM that drives it. with the flops boxed alone
    # the final legalisation did not end on some seeds, so each flop's whole group is boxed with it.
    for name in sorted(boxed | driving_groups(cells, boxed)):
        context.constrainCellToRegion(name, "mem_side")
        counts["mem_side"] += 1
    for region, count in sorted(counts.items()):
        print("floorplan: %d cells constrained to %s %s" % (count, region, REGIONS[region]))
    if not counts["corner"]:
        raise RuntimeError("floorplan: no corner_inhibit_copy flop for the corner region")
    if not counts["mem_side"]:
        raise RuntimeError("floorplan: no mem-clock flop of the arbiter or the memory ports for the mem_side region")
    empty = [region for region in REGIONS if region.startswith("port") and not counts[region]]
    if units and empty:
        raise RuntimeError("floorplan: no cell of %s matched for %s" % (" ".join(units), " ".join(empty)))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def render(path, placed, units):
    # each tile takes the colour of the group with most cells in it, block RAM tiles are black
    votes = collections.defaultdict(collections.Counter)
    memory_tiles = set()
    for name, (kind, x, y) in placed.items():
        if kind in MEMORY:
            memory_tiles.add((x, y))
        votes[(x, y)][colour_group(units[name])] += 1
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = bytearray(EMPTY * (width * height))
    for (x, y), counter in votes.items():
        colour = BLOCK_RAM if (x, y) in memory_tiles else COLOURS[counter.most_common(1)[0][0]]
        for row in range(y * SCALE, (y + 1) * SCALE - 1):
            for column in range(x * SCALE, (x + 1) * SCALE - 1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # grid lines at the thirds of the device
    for column in (COLUMNS // 3 * SCALE, 2 * COLUMNS // 3 * SCALE):
        for row in range(0, height, 2):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    for row in (ROWS // 3 * SCALE,):
        for column in range(0, width, 2):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    write_png(path, width, height, pixels)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: floorplan.py RUN_FOLDER [PNG]")
    folder = sys.argv[1]
    picture = sys.argv[2] if len(sys.argv) == 3 else os.path.join(folder, "placement.png")
    module, placed = load(folder)
    if not placed:
        sys.exit("floorplan: no placed cells in %s" % folder)
    units = assign(module, placed)
    header = ("unit", "lut", "ff", "ram", "mean x", "mean y", "sd x", "sd y", "x 5-95%", "y 5-95%",
              "in box %")
    rows = [header] + [(unit, str(lut), str(ff), str(ram), "%.1f" % mx, "%.1f" % my, "%.1f" % sx, "%.1f" % sy,
                        xr, yr, "-" if share is None else "%.0f" % share)
                       for unit, lut, ff, ram, mx, my, sx, sy, xr, yr, share in statistics(placed, units)]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = ["placement of %s (grid %d x %d, Y from the top)" % (folder, COLUMNS, ROWS), ""]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.rjust(widths[i]) if i else cell.ljust(widths[i])
                               for i, cell in enumerate(row)))
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(folder, "floorplan.txt"), "w") as output:
        output.write(text)
    render(picture, placed, units)
    print("picture %s (%d bytes)" % (picture, os.path.getsize(picture)))


# Inside nextpnr the context is a global and there are no arguments. The units to box come from
# FLOORPLAN_UNITS, which the Makefile sets to every per-port unit.
if "ctx" in globals():
    constrain(ctx, os.environ.get("FLOORPLAN_UNITS", "link judge engine log stats").split())
elif __name__ == "__main__":
    main()
