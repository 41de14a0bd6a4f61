#!/usr/bin/env python3
"""Clock crossings of a routed run, with their routed arrival against the bound."""
import collections
import json
import os
import re
import sys

import timing_report

META = re.compile(r"(^|\.)meta_TRELLIS_FF_Q(_\d+)?$")
HELD = re.compile(r"^(?P<instance>.+)\.held_TRELLIS_FF_Q(_\d+)?$")
FETCHED = re.compile(r"^(?P<instance>.+)\.fetched_data_TRELLIS_FF_Q(_\d+)?$")
STORAGE = re.compile(r"^(?P<instance>.+?)\.(?:(?:block|distributed)\.)?storage\.")

CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0",
                 "TRELLIS_ECLKBUF": "ECLKI"}
CONSTANT_CELLS = {"VCC", "GND", "VHI", "VLO"}
SEQUENTIAL_CELLS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "IOLOGIC", "SIOLOGIC"}
CLOCK_AND_PAD_CELLS = {"TRELLIS_IO", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF",
                       "CLKDIVF", "EHXPLLL", "USRMCLK", "DELAYF", "DELAYG", "GSR", "SGSR"}


# what stands in for a routed bound in the table
UNBOUNDED = {"reset": "async", "RAM": "pointer"}

# the cells of rtl/cdc that may hold the first stage of each kind of crossing
CELL_DIRECTORY = "rtl/cdc"
CELL_FILES = {"sync": {"bit_sync.sv", "reset_sync.sv"}, "reset": {"reset_sync.sv"},
              "held": {"value_sync.sv"}, "ram": {"async_fifo.sv", "commit_fifo.sv"}}


def cell_file(info):
    """The project source file that a cell came from, by its yosys src attribute."""
    for part in info.get("attributes", {}).get("src", "").split("|"):
        path = part.rsplit(":", 1)[0] if ":" in part else part
        if path.startswith("rtl/"):
            return path
    return None


def instance_file(netlist, instance):
    """The source file of an instance, as the most common one among its own cells. Mapped RAM and
    its output register carry only the library's src, so a FIFO is known by its pointer flops."""
    files = collections.Counter()
    for name, info in netlist.cells.items():
        if name.startswith(instance + ".") and "." not in name[len(instance) + 1:]:
            path = cell_file(info)
            if path:
                files[path] += 1
    return files.most_common(1)[0][0] if files else None


class Unreadable(Exception):
    pass


class Netlist:
    def __init__(self, routed):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise Unreadable("routed netlist has %d modules, expected one" % len(modules))
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.ports = module.get("ports", {})
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver.setdefault(bit, ("$port", name))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def name_of(self, bit):
        return self.net_name.get(bit, "net%d" % bit)

    def clock_root(self, bit):
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            cell, port = self.driver.get(bit, (None, None))
            if cell is None or cell == "$port":
                break
            kind = self.cells[cell]["type"]
            if kind not in CLOCK_BUFFERS:
                break
            bit = self.bit(cell, CLOCK_BUFFERS[kind])
        return bit


def clock_label(netlist, root):
    cell, port = netlist.driver.get(root, (None, None))
    if cell == "$port":
        return port
    if cell and netlist.cells[cell]["type"] == "TRELLIS_IO":
        pad = netlist.bit(cell, "B")
        for name, info in netlist.ports.items():
            if pad in info["bits"]:
                return name
    name = netlist.name_of(root)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def bram_side(cell, port):
    """Clock pin of a DP16KD pin. In the 36-bit mode nextpnr writes through port A and reads through
    port B, and both data buses belong to one side each."""
    wide = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36
    if wide and re.match(r"^DI[AB]\d+$", port):
        return "CLKA"
    if wide and re.match(r"^DO[AB]\d+$", port):
        return "CLKB"
    match = re.match(r"^(?:DI|DO|AD|CE|OCE|WE|CS|RST)([AB])\d*$", port)
    return "CLK" + match.group(1) if match else None


class Model:
    """Which pins of each cell are clocked, by which clock pin, and which outputs are logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.problems = []

    def sink_clock(self, cell, port):
        """Clock pin that samples an input pin, or None for pins that are not sampled."""
        info = self.netlist.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return "CLK" if port in ("DI", "M", "CE", "LSR") else None
        if kind == "TRELLIS_COMB":
            if info["parameters"].get("MODE") == "DPRAM" and re.match(r"^(WD|WAD\d|WRE)$", port):
                return "WCK"
            return None
        if kind == "DP16KD":
            return bram_side(info, port)
        if kind == "PDPW16KD":
            if re.match(r"^(DI\d+|ADW\d+|BE\d|CEW|CSW\d)$", port):
                return "CLKW"
            if re.match(r"^(ADR\d+|CER|OCER|CSR\d|RST)$", port):
                return "CLKR"
            return None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port in ("CLK", "ECLK") or port.startswith("DEL") or port in ("LOADN", "MOVE", "DIRECTION"):
                return None
            return "CLK"
        return None

    def source_clock(self, cell, port):
        """Clock pin that launches an output, None for a logic output, or an asynchronous label."""
        info = self.netlist.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "TRELLIS_COMB":
            if info["parameters"].get("MODE") == "DPRAM" and port == "F":
                return "WCK"
            return None
        if kind == "DP16KD":
            return bram_side(info, port)
        if kind == "PDPW16KD":
            return "CLKR"
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK"
        if kind == "TRELLIS_IO":
            return "pin"
        if kind == "EHXPLLL":
            return "async"
        return None

    def logic_inputs(self, cell, port):
        """Input pins whose value reaches an output through logic."""
        info = self.netlist.cells[cell]
        kind = info["type"]
        connected = [p for p, bits in info["connections"].items()
                     if info["port_directions"].get(p) == "input" and bits]
        if kind == "TRELLIS_COMB":
            mode = info["parameters"].get("MODE")
            if mode == "DPRAM":
                return [p for p in connected if p in ("A", "B", "C", "D")] if port == "F" else []
            if port == "F":
                return [p for p in connected if p in ("A", "B", "C", "D", "FCI")]
            return [p for p in connected if p not in ("WCK", "WRE", "WD") and not p.startswith("WAD")]
        if kind == "TRELLIS_RAMW":
            return connected
        if kind in ("DELAYF", "DELAYG"):
            return ["A"] if port == "Z" else []
        if kind in ("MULT18X18D", "ALU54B"):
            clocks = [p for p in connected if re.match(r"^CLK\d$", p)]
            if clocks:
                self.problems.append("DSP cells with clocked registers, which are not modelled: %s" % cell)
            return [p for p in connected if not re.match(r"^(CLK|CE|RST)\d$", p)]
        if kind in CONSTANT_CELLS | CLOCK_AND_PAD_CELLS | SEQUENTIAL_CELLS:
            return []
        self.problems.append("cell types that are not modelled: %s" % kind)
        return []


class Walker:
    """Finds the launching cells behind every sampled pin."""

    def __init__(self, netlist, model):
        self.netlist = netlist
        self.model = model
        self.memo = {}

    def sources(self, bit):
        """Launch points behind a net, {(cell, port, clock): logic levels}, where clock is a clock
        root, "pin" or "async"."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}
        found = {}
        cell, port = self.netlist.driver.get(bit, (None, None))
        if cell == "$port":
            found[(cell, port, "pin")] = 0
        elif cell is not None:
            launch = self.model.source_clock(cell, port)
            if launch in ("async", "pin"):
                found[(cell, port, launch)] = 0
            elif launch:
                found[(cell, port, self.netlist.clock_root(self.netlist.bit(cell, launch)))] = 0
            for pin in self.model.logic_inputs(cell, port):
                upstream = self.netlist.bit(cell, pin)
                if upstream is None:
                    continue
                for key, levels in self.sources(upstream).items():
                    found[key] = max(found.get(key, 0), levels + 1)
        self.memo[bit] = found
        return found


def load(folder):
    paths = [os.path.join(folder, name) for name in ("routed.json", "report.json")]
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable("missing %s" % path)
    try:
        routed = json.load(open(paths[0]))
        report = json.load(open(paths[1]))
    except ValueError as error:
        raise Unreadable("cannot parse %s" % error)
    for section in ("detailed_net_timings", "fmax"):
        if section not in report:
            raise Unreadable("report.json has no %s section (run nextpnr with --detailed-timing-report)"
                             % section)
    return routed, report


def arrival_table(netlist, report):
    """Latest arrival at every timing endpoint for each launching clock, from the launching edge,
    as nextpnr reports it (clock to output, routing and logic)."""
    bit_of = {name: bit for bit, name in netlist.net_name.items()}
    arrivals = collections.defaultdict(dict)
    for net in report["detailed_net_timings"]:
        event = net["event"]
        if event == "<async>":
            launch = "async"
        else:
            edge, _, name = event.partition(" ")
            if edge not in ("posedge", "negedge") or name not in bit_of:
                raise Unreadable("unknown launch event %r" % event)
            launch = netlist.clock_root(bit_of[name])
        for endpoint in net["endpoints"]:
            value = endpoint["delay"]
            value = max(value) if isinstance(value, list) else float(value)
            slot = arrivals[(endpoint["cell"], endpoint["port"])]
            slot[launch] = max(value, slot.get(launch, 0.0))
    return arrivals


def clock_periods(netlist, report, problems):
    periods = {}
    for name, entry in report["fmax"].items():
        bits = [b for b, n in netlist.net_name.items() if n == name]
        if not bits:
            problems.append("report clocks missing from the netlist: %s" % name)
            continue
        periods[netlist.clock_root(bits[0])] = 1000.0 / entry["constraint"]

        # A run whose clocks lost their derived constraints reports the default target instead, and
        # its bounds would be far too loose.
        target = timing_report.target_of(name)
        if target is not None and abs(entry["constraint"] - target) > 0.005 * target:
            problems.append("clocks constrained away from their target: %s at %.2f MHz, not %.2f"
                            % (name, entry["constraint"], target))
    return periods


def reset_chains(netlist, metas):
    """Flops of each reset synchronizer: a meta flop with an asynchronous set, and the flops it feeds
    that share its clock and reset net."""
    chain = {}
    for meta in metas:
        cell = netlist.cells[meta]
        if cell["parameters"].get("SRMODE") != "ASYNC" or netlist.bit(meta, "LSR") is None:
            continue
        reset = netlist.bit(meta, "LSR")
        clock = netlist.bit(meta, "CLK")
        members = [meta]
        frontier = [meta]
        while frontier:
            q = netlist.bit(frontier.pop(), "Q")
            for sink, pin in netlist.sinks.get(q, []):
                if (pin in ("DI", "M") and sink not in members and netlist.cells[sink]["type"] == "TRELLIS_FF"
                        and netlist.bit(sink, "LSR") == reset and netlist.bit(sink, "CLK") == clock):
                    members.append(sink)
                    frontier.append(sink)
        for member in members:
            chain[member] = meta
    return chain


def instance_of(cell):
    return re.sub(r"\.meta_TRELLIS_FF_Q(_\d+)?$", "", cell)


def crossing_kind(instance):
    leaf = instance.rsplit(".", 1)[-1]
    if leaf in ("write_pointer_sync", "read_pointer_sync", "bad_frames_count_sync"):
        return "gray"
    if leaf in ("request_sync", "acknowledge_sync"):
        return "handshake"
    if leaf == "toggle_sync":
        return "pulse"
    return "level"


def analyse(folder):
    routed, report = load(folder)
    netlist = Netlist(routed)
    model = Model(netlist)
    walker = Walker(netlist, model)
    arrivals = arrival_table(netlist, report)
    problems = []
    periods = clock_periods(netlist, report, problems)

    def label(clock):
        if clock == "async":
            return "lock"
        return clock if isinstance(clock, str) else clock_label(netlist, clock)

    def period(clock):
        if clock not in periods:
            problems.append("clocks without a period in the report: %s" % label(clock))
            return None
        return periods[clock]

    groups = collections.OrderedDict()
    unsafe = set()
    metas = sorted(name for name, cell in netlist.cells.items()
                   if cell["type"] == "TRELLIS_FF" and META.search(name))
    if not metas:
        problems.append("no synchronizer flop matches %s" % META.pattern)
    chain = reset_chains(netlist, metas)

    # a first stage may only feed the second stage of its own clock
    for meta in metas:
        clock = netlist.clock_root(netlist.bit(meta, "CLK"))
        for sink, pin in netlist.sinks.get(netlist.bit(meta, "Q"), []):
            info = netlist.cells[sink]
            if (info["type"] != "TRELLIS_FF" or pin not in ("DI", "M")
                    or netlist.clock_root(netlist.bit(sink, "CLK")) != clock):
                unsafe.add((sink, pin, label(clock), meta, label(clock),
                            "first stage used before it settles"))

    # every sampled pin against the clocks behind it
    for cell in sorted(netlist.cells):
        info = netlist.cells[cell]
        for pin in sorted(info["connections"]):
            clock_pin = model.sink_clock(cell, pin)
            bit = netlist.bit(cell, pin)
            if clock_pin is None or bit is None:
                continue
            destination = netlist.clock_root(netlist.bit(cell, clock_pin))
            if destination is None:
                continue
            for (source, port, clock), levels in walker.sources(bit).items():
                if clock == destination:
                    continue
                asynchronous_reset = pin == "LSR" and info["parameters"].get("SRMODE") == "ASYNC"
                held = HELD.match(source)
                stored = STORAGE.match(source)
                fetched = FETCHED.match(cell)
                if info["type"] == "TRELLIS_FF" and asynchronous_reset and cell in chain:
                    key = ("reset", instance_of(chain[cell]))
                elif META.search(cell) and pin in ("DI", "M"):
                    if levels:
                        unsafe.add((cell, pin, label(destination), source, label(clock),
                                    "logic before the synchronizer"))
                        continue
                    key = ("sync", instance_of(cell))
                elif clock == "pin":
                    continue
                elif clock == "async":
                    unsafe.add((cell, pin, label(destination), source, "asynchronous",
                                "asynchronous source sampled without a synchronizer"))
                    continue
                elif held and info["type"] == "TRELLIS_FF" and handshake_guarded(
                        netlist, walker, cell, held.group("instance")):
                    key = ("held", held.group("instance"))
                elif stored and fetched and stored.group("instance") == fetched.group("instance"):
                    key = ("ram", fetched.group("instance"))
                else:
                    unsafe.add((cell, pin, label(destination), source, label(clock), "unsynchronized"))
                    continue
                group = groups.setdefault(key, {"destination": destination, "clocks": set(), "bits": {}})
                if group["destination"] != destination:
                    problems.append("synchronizers sampling in two clocks: %s" % key[1])
                group["clocks"].add(clock)
                launch = "async" if clock == "pin" else clock
                arrival = None if key[0] == "ram" else arrivals.get((cell, pin), {}).get(launch)
                if arrival is None and key[0] not in ("ram", "reset") and clock not in ("pin", "async"):
                    problems.append("first stages without a routed arrival: %s.%s from %s"
                                    % (cell, pin, label(clock)))
                entry = group["bits"].setdefault(cell, {"arrival": None, "sources": set()})
                entry["sources"].add((source, label(clock)))
                if arrival is not None:
                    entry["arrival"] = max(arrival, entry["arrival"] or 0.0)

    # block RAMs written and read in different clocks
    for cell in sorted(netlist.cells):
        info = netlist.cells[cell]
        if info["type"] not in ("DP16KD", "PDPW16KD"):
            continue
        pins = ("CLKA", "CLKB") if info["type"] == "DP16KD" else ("CLKW", "CLKR")
        roots = [netlist.clock_root(netlist.bit(cell, pin)) for pin in pins]
        if None in roots or roots[0] == roots[1]:
            continue
        match = STORAGE.match(cell)
        if not match:
            unsafe.add((cell, pins[1], label(roots[1]), cell, label(roots[0]), "block RAM in two clocks"))
            continue
        group = groups.setdefault(("ram", match.group("instance")),
                                  {"destination": roots[1], "clocks": set(), "bits": {}})
        group["clocks"].add(roots[0])
        group["bits"][cell] = {"arrival": None, "sources": {("storage", label(roots[0]))}}

    problems.extend(model.problems)

    # every first stage must come from a cell of rtl/cdc made for its kind
    cells_of = {}
    for (category, instance), group in groups.items():
        files = set()
        for cell in group["bits"]:
            if category == "ram":
                path = instance_file(netlist, instance)
            else:
                path = cell_file(netlist.cells[cell])
            if path is None:
                problems.append("first stages without a source file attribute: %s" % cell)
                continue
            files.add(os.path.basename(path))
            if os.path.dirname(path) != CELL_DIRECTORY or os.path.basename(path) not in CELL_FILES[category]:
                unsafe.add((cell, "-", label(group["destination"]), path, "-",
                            "first stage outside the crossing cells"))
        cells_of[(category, instance)] = ",".join(sorted(name[:-3] for name in files))

    # bounds
    rows = []
    over = []
    for (category, instance), group in groups.items():
        destination = group["destination"]
        kind = {"reset": "reset", "held": "held bus", "ram": "RAM"}.get(category) or crossing_kind(instance)
        clocks = sorted(group["clocks"], key=label)
        arrivals_ns = [b["arrival"] for b in group["bits"].values() if b["arrival"] is not None]
        worst = max(arrivals_ns) if arrivals_ns else None
        skew = max(arrivals_ns) - min(arrivals_ns) if arrivals_ns else None
        clocked = [c for c in clocks if not isinstance(c, str)]
        bound = None
        if kind not in ("reset", "RAM") and clocked:
            periods_ns = [period(c) for c in [destination] + clocked]
            if None not in periods_ns:
                bound = min(periods_ns)
        status = "ok"
        if bound is not None and worst is not None and (worst >= bound or skew >= bound):
            status = "OVER"
            over.append(instance)
        rows.append({
            "kind": kind,
            "instance": instance,
            "cell": cells_of.get((category, instance), ""),
            "bits": len(group["bits"]),
            "source_clock": ",".join(label(c) for c in clocks),
            "destination_clock": label(destination),
            "worst": fmt(worst),
            "skew": fmt(skew),
            "bound": fmt(bound) if bound is not None else UNBOUNDED.get(kind, "none"),
            "status": status,
            "detail": group["bits"],
        })
    return rows, sorted(unsafe), over, problems, periods, label


def handshake_guarded(netlist, walker, cell, instance):
    """A held bit may only be taken on the destination side under the handshake, so the destination
    register must depend on the settled request of the same value_sync."""
    meta = instance + ".request_sync.meta_TRELLIS_FF_Q"
    if meta not in netlist.cells:
        return False
    meta_q = netlist.bit(meta, "Q")
    settle = {sink for sink, pin in netlist.sinks.get(meta_q, []) if pin in ("DI", "M")}
    for pin in ("DI", "M", "CE", "LSR"):
        bit = netlist.bit(cell, pin)
        if bit is None:
            continue
        if any(source in settle for source, _, _ in walker.sources(bit)):
            return True
    return False


def fmt(value):
    return "-" if value is None else "%.2f" % value


def columns(table):
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    lines = []
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def listing(items, shown=3):
    text = ", ".join(items[:shown])
    return text + (" and %d more" % (len(items) - shown) if len(items) > shown else "")


def render(folder, rows, unsafe, over, problems, periods, label):
    lines = ["clock crossings of %s" % folder, ""]

    # clocks
    lines += columns([("clock", "period ns")] + [(label(clock), "%.3f" % value) for clock, value in
                                                 sorted(periods.items(), key=lambda item: label(item[0]))])
    lines.append("")

    # one row per synchronizer instance
    rows = sorted(rows, key=lambda row: (row["kind"], row["instance"]))
    lines += columns([("kind", "instance", "cell", "bits", "from", "to", "max ns", "skew ns", "bound ns", "status")] +
                     [(row["kind"], row["instance"], row["cell"], str(row["bits"]), row["source_clock"],
                       row["destination_clock"], row["worst"], row["skew"], row["bound"], row["status"])
                      for row in rows])
    lines.append("")
    counts = collections.Counter(row["kind"] for row in rows)
    breakdown = ", ".join("%s %d" % item for item in sorted(counts.items()))
    lines.append("crossings: %d (%s)" % (len(rows), breakdown))
    lines.append("over bound: %d" % len(over))

    # unsynchronized pins, each with the flops behind it
    pins = collections.OrderedDict()
    for cell, pin, destination, source, clock, reason in unsafe:
        pins.setdefault((reason, cell, pin, destination), []).append("%s (%s)" % (source, clock))
    lines.append("unsynchronized: %d" % len(pins))
    for (reason, cell, pin, destination), sources in pins.items():
        lines.append("  %s: %s.%s (%s) from %s" % (reason, cell, pin, destination, listing(sources)))

    # problems of one kind are counted, with the first few named
    kinds = collections.OrderedDict()
    for problem in problems:
        kind, _, detail = problem.partition(": ")
        kinds.setdefault(kind, [])
        if detail and detail not in kinds[kind]:
            kinds[kind].append(detail)
    for kind, details in kinds.items():
        lines.append("problem: %s%s" % (kind, ": " + listing(details) if details else ""))
    passed = not unsafe and not over and not problems
    lines.append("result: %s" % ("pass" if passed else "FAIL"))
    summary = "\n".join(lines) + "\n"

    # every first stage with its source
    detail = ["", "first stages", ""]
    table = [("instance", "register", "to", "source", "from", "arrival ns")]
    for row in rows:
        for cell, entry in sorted(row["detail"].items()):
            for source, clock in sorted(entry["sources"]):
                table.append((row["instance"], cell[len(row["instance"]) + 1:] or cell, row["destination_clock"],
                              source, clock, fmt(entry["arrival"])))
    detail += columns(table)
    return summary, summary + "\n".join(detail) + "\n", passed


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 2:
        sys.exit("usage: crossings.py RUN_FOLDER")
    folder = sys.argv[1]
    passed = False
    try:
        rows, unsafe, over, problems, periods, label = analyse(folder)
        summary, full, passed = render(folder, rows, unsafe, over, problems, periods, label)
    except Exception as error:
        summary = full = "clock crossings of %s\nproblem: %s %s\nresult: FAIL\n" % (
            folder, type(error).__name__, error)
    sys.stdout.write(summary)
    if os.path.isdir(folder):
        with open(os.path.join(folder, "crossings.txt"), "w") as output:
            output.write(full)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
