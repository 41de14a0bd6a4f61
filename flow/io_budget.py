#!/usr/bin/env python3
"""Timing budgets of the external interfaces on a routed run."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# figures that nextpnr does not give, in ns as (min, max), each with its source
# "assumed" marks an estimate, the others name the document they come from.
TECH_NOTE = "ECP5 and ECP5-5G High-Speed I/O Interface"
FIGURES = {
    # clock buffers
    "eclksyncb": ((0.30, 0.70), "assumed", "ECLKSYNCB cell"),
    "eclkbuf": ((0.05, 0.25), "assumed", "bank edge clock buffer"),
    "clkdivf": ((0.30, 0.60), "assumed", "CLKDIVF cell"),
    "primary_insertion": ((0.90, 1.60), "assumed", "DCCA and primary clock tree"),
    "primary_skew": ((-0.15, 0.15), "assumed", "primary clock skew between two sinks of one clock"),
    "pll_output_skew": ((-0.10, 0.10), "assumed", "phase error between two outputs of one PLL"),
    "gearbox_aperture": ((0.30, 0.30), "assumed", "setup plus hold of the SCLK to ECLK transfer in ODDRX2F"),

    # I/O cells
    "lvds_tx_skew": ((0.16, 0.16), TECH_NOTE + ", section DDR Clock to Out Constraints for Transmit "
                     "Interfaces (tDIA and tDIB, GDDRX2 aligned at 400 MHz)", "ODDRX2F data to clock skew"),
    "iddrx2_aperture": ((0.64, 0.64), TECH_NOTE + ", section Receive Centered Interface (tSU plus tHO, "
                        "GDDRX2 centered at 400 MHz)", "IDDRX2F setup plus hold"),
    "delayf_step": ((0.025, 0.025), "assumed", "DELAYF tap"),
    "delayf_drift": ((0.10, 0.10), "assumed", "drift of the trained delay with voltage and temperature"),
    "lvcmos33_in": ((0.60, 1.20), "assumed", "LVCMOS33 input buffer"),
    "lvcmos33_out": ((1.80, 3.20), "assumed", "I/O register clock to pad, LVCMOS33 fast slew"),
    "lvcmos33_out_fabric": ((1.40, 2.80), "assumed", "LVCMOS33 output buffer from a fabric signal"),
    "io_register_match": ((-0.10, 0.10), "assumed", "difference between two I/O output registers"),
    "usrmclk": ((1.00, 5.00), "assumed", "USRMCLK to the MCLK ball"),
    "fabric_hold": ((0.25, 0.25), "assumed", "fabric flop hold"),
    "io_input_setup": ((0.10, 0.10), "assumed", "I/O input register setup, as in nextpnr's cell model"),
    "io_input_hold": ((0.30, 0.30), "assumed", "I/O input register hold"),

    # far end and board
    "soc_eye": ((1.50, 1.50), "assumed", "SoC data valid window per lane at the card's pins"),
    "board_trace": ((0.50, 0.50), "assumed", "board trace, each way"),
    "board_match": ((-0.20, 0.20), "assumed", "trace mismatch within one interface"),
    "sdram_tac": ((5.40, 5.40), "assumed", "SDRAM access time from clock, CL3"),
    "sdram_toh": ((2.70, 2.70), "assumed", "SDRAM output hold"),
    "sdram_tis": ((1.50, 1.50), "assumed", "SDRAM input setup"),
    "sdram_tih": ((0.80, 0.80), "assumed", "SDRAM input hold"),
    "bridge_output": ((1.00, 7.15), "assumed", "bridge clock to rxf_n, txe_n and read data"),
    "bridge_setup": ((8.00, 8.00), "assumed", "bridge setup of rd_n, wr_n and write data"),
    "bridge_hold": ((0.00, 0.00), "assumed", "bridge hold"),
    "bridge_high": ((7.50, 9.17), "assumed", "bridge clock high time, 45 to 55 % of the period"),
    "flash_setup": ((2.00, 2.00), "assumed", "flash input setup"),
    "flash_hold": ((5.00, 5.00), "assumed", "flash input hold"),
    "flash_valid": ((0.00, 8.00), "assumed", "flash output hold and valid after the clock falls"),
}

# interface figures of the design
UI = 2.5
ECLK_PERIOD = 5.0
MEM_PERIOD = 7.5
BRIDGE_PERIOD = 1000.0 / 60
CORE_PERIOD = 1000.0 / 75
DELAYF_TAPS = 128
MIN_EYE_TAPS = 8
DESKEW_SPAN_UI = 7
PIN_SKEW_UI = 5
TX_OUTPUT_SKEW = 0.2
SDRAM_CAS = 3
PHASE_STEPS_PER_CYCLE = 48

# the bridge input registers of rtl/host/host_interface.sv, each with its pin, all on the falling edge
HOST = "core.host."
FALLING_REGISTERS = [("bridge_data[%d]" % i, "data_falling[%d]" % i) for i in range(8)] + \
    [("bridge_rxf_n", "rxf_falling"), ("bridge_txe_n", "txe_falling")]


# cell pins that pass a path on, and those that end it at a register
COMB_INPUTS = {"A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1"}
REGISTER_INPUTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
    "TRELLIS_COMB": {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"},
    "IOLOGIC": {"TXDATA0", "TXDATA1", "CE", "LSR", "TSDATA0"},
    "SIOLOGIC": {"TXDATA0", "TXDATA1", "CE", "LSR", "TSDATA0"},
}


class Unreadable(Exception):
    pass


def figure(name):
    return FIGURES[name][0]


class Netlist:
    def __init__(self, routed):
        modules = routed.get("modules", {})
        if len(modules) != 1:
            raise Unreadable("routed.json must hold exactly one module")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.nets = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.nets.setdefault(name, bit)
        self.port_bits = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                self.port_bits[bit] = label
        self.driver = {}
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, port))
        self.pads = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bits = cell["connections"].get("B", [])
                if bits and bits[0] in self.port_bits:
                    self.pads[self.port_bits[bits[0]]] = cell_name

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pad(self, port):
        if port not in self.pads:
            raise Unreadable("no pad for %s in the routed netlist" % port)
        return self.pads[port]

    def io_logic(self, port):
        """The IOLOGIC or SIOLOGIC that drives the pad or takes its input."""
        pad = self.pad(port)
        for pin in ("IOLDO", "O"):
            bit = self.bit(pad, pin)
            if bit is None:
                continue
            cells = [self.driver.get(bit)] if pin == "IOLDO" else self.sinks.get(bit, [])
            for found in cells:
                if found and self.cells[found[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
                    return found[0]
        raise Unreadable("no I/O register cell on %s" % port)

    def input_register(self, port):
        """The I/O cell whose input register takes the pad, and whether it samples on the falling edge."""
        logic = self.io_logic(port)
        parameters = self.cells[logic]["parameters"]
        if parameters.get("FF.INREGMODE") != "FF" or self.bit(logic, "INFF") is None:
            raise Unreadable("%s is not taken by an I/O input register" % port)
        return logic, parameters.get("CLKIMUX") == "INV"

    def cells_of_type(self, kind):
        return sorted(name for name, cell in self.cells.items() if cell["type"] == kind)

    def parameter(self, cell, name):
        value = self.cells[cell]["parameters"].get(name)
        if value is None:
            raise Unreadable("%s has no parameter %s" % (cell, name))
        return int(value, 2) if re.fullmatch(r"[01]+", value) else int(value)

    def register_cone(self, bit):
        """Every register input that a net reaches through LUTs and carries alone."""
        found = set()
        seen = set()
        pending = [bit]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, port in self.sinks.get(net, []):
                kind = self.cells[cell]["type"]
                if kind == "TRELLIS_COMB" and port in COMB_INPUTS:
                    for output in ("F", "OFX", "FCO"):
                        downstream = self.bit(cell, output)
                        if downstream is not None:
                            pending.append(downstream)
                elif kind in REGISTER_INPUTS and port in REGISTER_INPUTS[kind]:
                    found.add((cell, port))
                else:
                    raise Unreadable("the cone of net %d reaches %s.%s (%s), which the budget does not take"
                                     % (bit, cell, port, kind))
        return sorted(found)

    def launching_flop(self, bit, depth=3):
        """The flop behind a net, through at most depth LUTs."""
        found = self.driver.get(bit)
        if found is None:
            return None
        cell, _ = found
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return cell
        if kind == "TRELLIS_COMB" and depth:
            for pin in ("A", "B", "C", "D", "M"):
                upstream = self.bit(cell, pin)
                flop = self.launching_flop(upstream, depth - 1) if upstream is not None else None
                if flop:
                    return flop
        return None


class Report:
    """Arrivals from the detailed timing report, in ns after the launching clock edge or the pad."""

    def __init__(self, report, netlist):
        for section in ("detailed_net_timings", "fmax", "critical_paths"):
            if section not in report:
                raise Unreadable("report.json has no %s section (run nextpnr with --detailed-timing-report)"
                                 % section)
        self.arrivals = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                value = endpoint["delay"]
                low, high = (min(value), max(value)) if isinstance(value, list) else (value, value)
                key = (endpoint["cell"], endpoint["port"])
                entry = self.arrivals.setdefault(key, {})
                old = entry.get(net["event"])
                entry[net["event"]] = (min(low, old[0]), max(high, old[1])) if old else (low, high)
        # nextpnr's flop setup, taken from the critical paths
        self.setups = []
        for path in report["critical_paths"]:
            for step in path["path"]:
                cell = netlist.cells.get(step["from"]["cell"], {})
                if step["type"] == "setup" and cell.get("type") == "TRELLIS_FF":
                    self.setups.append(step["delay"])

    def arrival(self, cell, port, event=None):
        entry = self.arrivals.get((cell, port))
        if not entry:
            raise Unreadable("no routed arrival at %s.%s in report.json" % (cell, port))
        if event is not None:
            if event not in entry:
                raise Unreadable("no arrival from %s at %s.%s" % (event, cell, port))
            return entry[event]
        if len(entry) != 1:
            raise Unreadable("%s.%s is reached from %d launch events" % (cell, port, len(entry)))
        return next(iter(entry.values()))

    def flop_setup(self):
        if not self.setups:
            raise Unreadable("report.json gives no flop setup time in its critical paths")
        return max(self.setups)


def run_nextpnr(folder, request):
    with tempfile.TemporaryDirectory() as scratch:
        request_path = os.path.join(scratch, "request.json")
        output_path = os.path.join(scratch, "delays.json")
        json.dump(request, open(request_path, "w"))
        environment = dict(os.environ, IO_DELAY_REQUEST=request_path, IO_DELAY_OUTPUT=output_path)
        command = ["nextpnr-ecp5"] + DEVICE + ["--json", os.path.join(folder, "routed.json"),
                                                "--run", os.path.join(FLOW, "io_delays.py"), "-q"]
        done = subprocess.run(command, env=environment, capture_output=True, text=True)
        if done.returncode != 0 or not os.path.exists(output_path):
            raise Unreadable("nextpnr could not read the routed delays:\n%s" % done.stderr.strip()[-2000:])
        delays = json.load(open(output_path))
    return delays


class Budget:
    def __init__(self):
        self.rows = []
        self.section = None
        self.unrouted = []

    def start(self, title):
        self.section = title
        print("\n%s" % title)

    def line(self, text):
        print("  %s" % text)

    def check(self, name, margin, detail=""):
        self.rows.append((self.section, name, margin))
        state = "ok" if margin >= 0 else "NEGATIVE"
        print("  %-58s margin %7.3f ns  %s%s" % (name, margin, state, ("  (%s)" % detail) if detail else ""))


def ns(value):
    return value / 1000.0


def hop_sum(hops, kinds=None):
    """Routed delay of a clock path, in ns, over the hops whose driver type is in kinds."""
    low = sum(ns(hop["min"]) for hop in hops if kinds is None or hop["from_type"] in kinds)
    high = sum(ns(hop["max"]) for hop in hops if kinds is None or hop["from_type"] in kinds)
    return low, high


def hop_from(hops, kind):
    for hop in hops:
        if hop["from_type"] == kind:
            return ns(hop["min"]), ns(hop["max"])
    raise Unreadable("clock path %s has no hop from %s" % (hops[-1]["to"], kind))


def pll_phase(netlist, cell, output):
    """Phase of a PLL output after its own zero, in ns."""
    divider = netlist.parameter(cell, "%s_DIV" % output)
    coarse = netlist.parameter(cell, "%s_CPHASE" % output) - (divider - 1)
    fine = netlist.parameter(cell, "%s_FPHASE" % output)
    vco = 25.0 * netlist.parameter(cell, "CLKFB_DIV") * netlist.parameter(cell, "CLKOP_DIV") / \
        netlist.parameter(cell, "CLKI_DIV")
    step = 1000.0 / vco / 8
    return (8 * coarse + fine) * step, step


def source_pll(netlist, hops):
    first = hops[0]
    if first["from_type"] != "EHXPLLL":
        raise Unreadable("%s is not clocked from a PLL" % hops[-1]["to"])
    cell, output = first["from"].rsplit(".", 1)
    return cell, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder with routed.json and report.json")
    args = parser.parse_args()

    try:
        budget = evaluate(args.folder)
    except Unreadable as error:
        print("io_budget: %s" % error, file=sys.stderr)
        return 1

    negative = [row for row in budget.rows if row[2] < 0]
    print("\n%d margins checked, %d negative" % (len(budget.rows), len(negative)))
    for section, name, margin in negative:
        print("  NEGATIVE  %s: %s %.3f ns" % (section, name, margin))
    # nextpnr times a clock net without routing as if it were routed, so a budget that passes
    # through one is computed with its routing left out and fails
    for net in budget.unrouted:
        print("  UNROUTED  clock net %s has no routing in this run" % net)
    return 1 if negative or budget.unrouted else 0


def evaluate(folder):
    paths = [os.path.join(folder, name) for name in ("routed.json", "report.json")]
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable("missing %s" % path)
    try:
        netlist = Netlist(json.load(open(paths[0])))
        report = Report(json.load(open(paths[1])), netlist)
    except (ValueError, KeyError) as error:
        raise Unreadable("cannot parse the run: %s" % error)

    # cells of each interface
    ports = range(4)
    tx_pins = {p: ["tx_clock_p[%d]" % p] + ["tx_lane_p[%d]" % (4 * p + k) for k in range(4)] for p in ports}
    rx_lanes = {p: ["rx_lane_p[%d]" % (4 * p + k) for k in range(4)] for p in ports}
    sdram_outputs = (["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_dqm"]
                     + ["sdram_bank[%d]" % i for i in range(2)] + ["sdram_address[%d]" % i for i in range(13)]
                     + ["sdram_dq[%d]" % i for i in range(32)])
    dq = ["sdram_dq[%d]" % i for i in range(32)]
    bridge_inputs = ["bridge_rxf_n", "bridge_txe_n"] + ["bridge_data[%d]" % i for i in range(8)]
    bridge_outputs = ["bridge_rd_n", "bridge_wr_n", "bridge_oe_n"] + ["bridge_data[%d]" % i for i in range(8)]

    clocks = []
    connections = []
    for p in ports:
        for pin in tx_pins[p]:
            logic = netlist.io_logic(pin)
            clocks += [(logic, "CLK"), (logic, "ECLK")]
            connections.append((netlist.pad(pin), "IOLDO"))
        for pin in rx_lanes[p]:
            logic = netlist.io_logic(pin)
            clocks += [(logic, "CLK"), (logic, "ECLK")]
            connections.append((logic, "PADDI"))

    # SDRAM outputs leave from I/O registers, except those the device cannot hold there
    sdram_registered = {}
    sdram_fabric = {}
    constant = []
    for pin in sdram_outputs + ["sdram_clock"]:
        pad = netlist.pad(pin)
        driver = netlist.driver.get(netlist.bit(pad, "I"))
        if driver and driver[0] in ("$PACKER_VCC", "$PACKER_GND"):
            constant.append(pin)
        elif netlist.bit(pad, "IOLDO") is not None:
            logic = netlist.io_logic(pin)
            sdram_registered[pin] = logic
            clocks.append((logic, "CLK"))
            connections.append((pad, "IOLDO"))
        else:
            flop = netlist.launching_flop(netlist.bit(pad, "I"))
            if flop is None:
                raise Unreadable("%s is driven neither by an I/O register nor by a flop" % pin)
            sdram_fabric[pin] = flop
            clocks.append((flop, "CLK"))
    if "sdram_clock" not in sdram_registered:
        raise Unreadable("sdram_clock does not leave from an I/O register")

    # the output enable of each DQ pin must come from its own I/O cell, or the first word of a write
    # would be driven later than its data
    for pin in dq:
        pad = netlist.pad(pin)
        if netlist.bit(pad, "IOLTO") is None:
            raise Unreadable("the output enable of %s does not come from an I/O register" % pin)
        connections.append((pad, "IOLTO"))

    # flops that take pad inputs directly, found from the report's pad arrivals
    def input_flops(pin):
        pad = netlist.pad(pin)
        sources = {pad}
        for cell, _ in netlist.sinks.get(netlist.bit(pad, "O"), []):
            if netlist.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC"):
                sources.add(cell)
        found = []
        for (cell, port), events in report.arrivals.items():
            if "<async>" not in events or netlist.cells.get(cell, {}).get("type") != "TRELLIS_FF":
                continue
            driver = netlist.driver.get(netlist.bit(cell, port))
            if driver and driver[0] in sources:
                found.append((cell, port))
        if not found:
            raise Unreadable("no flop samples %s directly" % pin)
        return found

    # the SDRAM read data and the bridge inputs are taken by the input registers of their I/O cells
    capture = {pin: netlist.input_register(pin) for pin in dq}
    bridge_in = {pin: netlist.input_register(pin) for pin in bridge_inputs}
    miso = input_flops("flash_miso")
    clocks += [(logic, "CLK") for logic, _ in list(capture.values()) + list(bridge_in.values())]
    clocks += [(cell, "CLK") for cell, _ in miso]

    # registers that each falling-edge input register reaches at the next rising edge
    falling_cones = []
    for pin, register in FALLING_REGISTERS:
        bit = netlist.nets.get(HOST + register)
        if bit is None:
            raise Unreadable("no net %s%s in the routing" % (HOST, register))
        logic, falling = bridge_in[pin]
        if netlist.driver.get(bit) != (logic, "INFF"):
            raise Unreadable("%s%s is not the input register of %s" % (HOST, register, pin))
        if not falling:
            raise Unreadable("%s%s does not sample on the falling edge" % (HOST, register))
        ends = netlist.register_cone(bit)
        if not ends:
            raise Unreadable("%s%s reaches no register" % (HOST, register))
        falling_cones.append((register, logic, ends))
        clocks += [(cell, "CLK") for cell, _ in ends]

    bridge_out = {}
    for pin in bridge_outputs:
        pad = netlist.pad(pin)
        if netlist.bit(pad, "IOLDO") is None:
            raise Unreadable("%s does not leave from an I/O register" % pin)
        bridge_out[pin] = netlist.io_logic(pin)
        clocks.append((bridge_out[pin], "CLK"))
        connections.append((pad, "IOLDO"))

    usrmclk = netlist.cells_of_type("USRMCLK")
    if len(usrmclk) != 1:
        raise Unreadable("expected one USRMCLK, found %d" % len(usrmclk))
    usrmclk = usrmclk[0]
    flash_clock_flop = netlist.launching_flop(netlist.bit(usrmclk, "PADDO"))
    flash_out = {"flash_mosi": netlist.launching_flop(netlist.bit(netlist.pad("flash_mosi"), "I"))}
    if flash_clock_flop is None or None in flash_out.values():
        raise Unreadable("the flash clock or outputs are not launched by a flop")
    clocks += [(flash_clock_flop, "CLK")] + [(flop, "CLK") for flop in flash_out.values()]

    budget = Budget()
    request = {"clocks": sorted(set(clocks)), "connections": sorted(set(connections))}
    delays = run_nextpnr(folder, request)

    def clock(cell, port="CLK"):
        key = "%s.%s" % (cell, port)
        if key not in delays["clocks"]:
            raise Unreadable("nextpnr gave no clock path for %s" % key)
        hops = delays["clocks"][key]
        for hop in hops:
            if not hop["routed"] and hop["net"] not in budget.unrouted:
                budget.unrouted.append(hop["net"])
        return hops

    def connection(cell, port):
        key = "%s.%s" % (cell, port)
        if key not in delays["connections"]:
            raise Unreadable("nextpnr gave no routed delay for %s" % key)
        entry = delays["connections"][key]
        return ns(entry["min"]), ns(entry["max"])

    print("routed run %s" % folder)
    print("\nfigures nextpnr does not give (ns, min to max)")
    for name, ((low, high), source, what) in FIGURES.items():
        print("  %-22s %6.3f %6.3f  %s, %s" % (name, low, high, what, source))

    receive(budget, netlist, rx_lanes, clock, connection)
    transmit(budget, netlist, tx_pins, rx_lanes, clock, connection)
    sdram(budget, netlist, report, sdram_registered, sdram_fabric, constant, capture, clock, connection)
    bridge(budget, netlist, report, bridge_in, bridge_out, clock, connection)
    falling_paths(budget, netlist, report, falling_cones, clock)
    flash(budget, netlist, report, usrmclk, flash_clock_flop, flash_out, miso, clock)
    return budget


def receive(budget, netlist, rx_lanes, clock, connection):
    budget.start("LVDS receive, 400 Mb/s a lane")
    step = figure("delayf_step")[0]
    reach = DELAYF_TAPS * step
    eye = figure("soc_eye")[0] - figure("iddrx2_aperture")[0]
    budget.line("DELAYF reach %d x %.3f = %.2f ns, unit interval %.2f ns" % (DELAYF_TAPS, step, reach, UI))
    budget.check("scan covers a unit interval and the smallest eye",
                 reach - UI - MIN_EYE_TAPS * step, "%.2f - %.2f - %d taps" % (reach, UI, MIN_EYE_TAPS))

    # a run cut by the end of the scan is centred on its visible part
    visible = min(eye, (reach - UI + eye) / 2)
    budget.line("eye at the IDDRX2F %.2f - %.2f = %.2f ns, narrowest visible run %.3f ns"
                % (figure("soc_eye")[0], figure("iddrx2_aperture")[0], eye, visible))
    budget.check("sampling point to the nearer eye edge after training",
                 visible / 2 - step / 2 - figure("delayf_drift")[0],
                 "%.3f / 2 - half a tap - drift %.2f" % (visible, figure("delayf_drift")[0]))

    for p, lanes in rx_lanes.items():
        clock_pad = netlist.pad("rx_clock_p[%d]" % p)
        arrivals = []
        edges = []
        for pin in lanes:
            logic = netlist.io_logic(pin)
            path = clock(logic, "ECLK")
            if path[0]["from"] != clock_pad + ".O":
                raise Unreadable("%s is not clocked from rx_clock_p[%d]" % (pin, p))
            edge_low, edge_high = hop_sum(path)
            edges += [edge_low, edge_high]
            data_low, data_high = connection(logic, "PADDI")
            arrivals.append((data_low - edge_high, data_high - edge_low))
        spread = max(a[1] for a in arrivals) - min(a[0] for a in arrivals)
        offset_low = min(a[0] for a in arrivals) - sum(figure(k)[1] for k in ("eclksyncb", "eclkbuf"))
        offset_high = max(a[1] for a in arrivals) - sum(figure(k)[0] for k in ("eclksyncb", "eclkbuf"))
        budget.line("port %d: routed clock pad to IDDRX2F %.3f to %.3f ns, lane data less clock %.3f to %.3f ns, "
                    "spread %.3f ns" % (p, min(edges), max(edges), offset_low, offset_high, spread))
        allowance = DESKEW_SPAN_UI * UI - reach - spread
        budget.check("port %d lane skew at the pins, %d UI against %.2f ns resolved" % (p, PIN_SKEW_UI, allowance),
                     allowance - PIN_SKEW_UI * UI, "%d UI - reach - spread" % DESKEW_SPAN_UI)


def transmit(budget, netlist, tx_pins, rx_lanes, clock, connection):
    budget.start("LVDS transmit, tx_sclk to tx_eclk transfer into ODDRX2F")
    window = ECLK_PERIOD / 2 - figure("gearbox_aperture")[0]
    cell_low = figure("eclksyncb")[0] + figure("eclkbuf")[0] + figure("clkdivf")[0]
    cell_high = figure("eclksyncb")[1] + figure("eclkbuf")[1] + figure("clkdivf")[1]
    for p, pins in tx_pins.items():
        logic = netlist.io_logic(pins[0])
        sclk = clock(logic, "CLK")
        eclk = clock(logic, "ECLK")
        reference = clock(netlist.io_logic(rx_lanes[p][0]), "CLK")
        pll, output = source_pll(netlist, sclk)
        pll_edge, output_edge = source_pll(netlist, eclk)
        if pll != pll_edge or output != "CLKOS" or output_edge != "CLKOP":
            raise Unreadable("port %d: tx_sclk and tx_eclk are not CLKOS and CLKOP of one PLL" % p)
        phase, step = pll_phase(netlist, pll, "CLKOS")
        phase -= pll_phase(netlist, pll, "CLKOP")[0]

        # the lag of tx_sclk behind tx_eclk is compared with the lag a CLKDIVF of the same edge clock
        # would give, taken from the receive port of the bank. The DCCA and primary tree are common.
        sclk_low, sclk_high = hop_from(sclk, "EHXPLLL")
        edge_low, edge_high = hop_sum(eclk, ("EHXPLLL", "ECLKSYNCB"))
        divider_low, divider_high = hop_sum(reference, ("TRELLIS_ECLKBUF", "CLKDIVF"))
        spread = figure("primary_skew")[1] + figure("pll_output_skew")[1]
        residual_low = phase + sclk_low - edge_high - divider_high - cell_high - spread
        residual_high = phase + sclk_high - edge_low - divider_low - cell_low + spread
        # the gearbox takes a word on any ECLK edge, so the residual counts modulo one ECLK period
        shift = round((residual_low + residual_high) / 2 / ECLK_PERIOD) * ECLK_PERIOD
        residual_low -= shift
        residual_high -= shift
        centre = phase - (residual_low + residual_high) / 2
        centre_steps = round(centre / step) % round(ECLK_PERIOD / step)
        budget.line("port %d: CLKOS phase %.3f ns (%d steps), routed CLKOS to DCCA %.3f, CLKOP to ECLKSYNCB "
                    "and on %.3f, CLKDIVF reference %.3f ns" % (p, phase, round(phase / step), sclk_high,
                                                               edge_high, divider_high))
        budget.line("port %d: lag against a CLKDIVF clock %.3f to %.3f ns, centred at %d steps of %.4f ns"
                    % (p, residual_low, residual_high, centre_steps, step))
        budget.check("port %d SCLK to ECLK transfer" % p, window - max(abs(residual_low), abs(residual_high)),
                     "%.2f - |%.3f .. %.3f|" % (window, residual_low, residual_high))

        # output skew between the lanes and the forwarded clock, all in one bank on one ECLK
        arrivals = []
        for pin in pins:
            logic = netlist.io_logic(pin)
            edge = hop_sum(clock(logic, "ECLK"))
            out = connection(netlist.pad(pin), "IOLDO")
            arrivals.append((edge[0] + out[0], edge[1] + out[1]))
        routed = max(a[1] for a in arrivals) - min(a[0] for a in arrivals)
        skew = figure("lvds_tx_skew")[1] + routed
        budget.check("port %d lane to clock skew at the pins, %.3f ns against %.2f" % (p, skew, TX_OUTPUT_SKEW),
                     TX_OUTPUT_SKEW - skew, "data sheet %.2f + routed %.3f" % (figure("lvds_tx_skew")[1], routed))


def sdram(budget, netlist, report, registered, fabric, constant, capture, clock, connection):
    budget.start("SDRAM at 133.33 MHz")
    if constant:
        budget.line("constant, not timed: %s" % ", ".join(constant))

    def output_times(pin):
        """Change at the pin after the edge of the launching clock at the PLL, in ns (min, max), without
        the I/O register's own clock to pad, which every registered output shares."""
        if pin in registered:
            logic = registered[pin]
            route = hop_sum(clock(logic))
            pad = connection(netlist.pad(pin), "IOLDO")
            match = figure("io_register_match")
            return (route[0] + pad[0] + match[0], route[1] + pad[1] + match[1])
        flop = fabric[pin]
        route = hop_sum(clock(flop))
        arrival = report.arrival(netlist.pad(pin), "I")
        buffer = figure("lvcmos33_out_fabric")
        register = figure("lvcmos33_out")
        return (route[0] + arrival[0] + buffer[0] - register[1], route[1] + arrival[1] + buffer[1] - register[0])

    # sdram_clock leaves from an ODDRX1F on mem_forward_clock, another output of the PLL that makes mem
    commands = sorted(pin for pin in set(registered) | set(fabric) if pin != "sdram_clock")
    mem_pll, mem_output = source_pll(netlist, clock(registered[commands[0]]))
    forward_pll, forward_output = source_pll(netlist, clock(registered["sdram_clock"]))
    if forward_pll != mem_pll:
        raise Unreadable("sdram_clock and mem come from different PLLs")
    forward, step = pll_phase(netlist, forward_pll, forward_output)
    forward = (forward - pll_phase(netlist, mem_pll, mem_output)[0]) % MEM_PERIOD
    steps = round(forward / step)

    clock_out = output_times("sdram_clock")
    register = figure("lvcmos33_out")
    skew = figure("primary_skew")
    pll = figure("pll_output_skew")
    match = figure("board_match")
    trace = figure("board_trace")[0]
    launch = {pin: output_times(pin) for pin in commands}
    for pin in commands:
        if pin.startswith("sdram_dq["):
            route = hop_sum(clock(registered[pin]))
            pad = connection(netlist.pad(pin), "IOLTO")
            mismatch = figure("io_register_match")
            launch[pin + " enable"] = (route[0] + pad[0] + mismatch[0], route[1] + pad[1] + mismatch[1])
    io_setup = figure("io_input_setup")[0]
    io_hold = figure("io_input_hold")[0]

    # each read register samples on mem, or on its falling edge when its clock is inverted
    edge_spread = None
    for pin, (logic, falling) in sorted(capture.items()):
        route = hop_sum(clock(logic))
        late = MEM_PERIOD / 2 if falling else 0.0
        low, high = late + route[0] + skew[0], late + route[1] + skew[1]
        edge_spread = (low, high) if edge_spread is None else (min(edge_spread[0], low), max(edge_spread[1], high))

    def margins(offset):
        """Command and read margins with the SDRAM clock's own edge offset after mem."""
        rise = (MEM_PERIOD / 2 + offset) % MEM_PERIOD
        worst_setup = worst_hold = None
        for pin, (low, high) in sorted(launch.items()):
            setup = rise + clock_out[0] + pll[0] + skew[0] + match[0] - high - figure("sdram_tis")[0]
            hold = low + MEM_PERIOD - rise - clock_out[1] - pll[1] - skew[1] - match[1] - figure("sdram_tih")[0]
            if worst_setup is None or setup < worst_setup[1]:
                worst_setup = (pin, setup)
            if worst_hold is None or hold < worst_hold[1]:
                worst_hold = (pin, hold)

        # read data window at the I/O registers, after the mem edge that launched the READ command
        clock_pin = (rise + clock_out[0] + register[0] + pll[0], rise + clock_out[1] + register[1] + pll[1])
        start = clock_pin[1] + trace + (SDRAM_CAS - 1) * MEM_PERIOD + figure("sdram_tac")[0] + trace \
            + match[1] + figure("lvcmos33_in")[1]
        end = clock_pin[0] + trace + SDRAM_CAS * MEM_PERIOD + figure("sdram_toh")[0] + trace \
            + match[0] + figure("lvcmos33_in")[0]

        # the controller measures the read latency, so the best whole number of periods is taken
        best = None
        for cycle in range(SDRAM_CAS + 4):
            edge = (cycle * MEM_PERIOD + edge_spread[0], cycle * MEM_PERIOD + edge_spread[1])
            read = (edge[0] - start - io_setup, end - edge[1] - io_hold)
            if best is None or min(read) > min(best[1]):
                best = (cycle, read)
        return rise, clock_pin, worst_setup, worst_hold, (start, end), best

    rise, clock_pin, worst_setup, worst_hold, window, best = margins(forward)
    budget.line("mem_forward_clock is set %.3f ns (%d steps of %.4f ns) after mem" % (forward, steps, step))
    budget.line("sdram_clock rises at its pin %.3f to %.3f ns after mem" % clock_pin)
    for pin in sorted(fabric):
        budget.line("%s leaves from a fabric flop, routed arrival at the pad %.3f to %.3f ns"
                    % ((pin,) + report.arrival(netlist.pad(pin), "I")))
    budget.check("command and write setup at the SDRAM, worst %s" % worst_setup[0], worst_setup[1])
    budget.check("command and write hold at the SDRAM, worst %s" % worst_hold[0], worst_hold[1])
    budget.line("read data valid at the I/O registers %.3f to %.3f ns after the launching mem edge" % window)
    budget.line("register clock %.3f to %.3f ns after each mem edge over the %d bits"
                % (edge_spread + (len(capture),)))
    budget.line("captured at mem edge n + %d" % best[0])
    budget.check("read capture setup", best[1][0])
    budget.check("read capture hold", best[1][1])

    # the phase that leaves the most on the worst of the four margins
    def worst(offset):
        _, _, setup, hold, _, read = margins(offset)
        return min(setup[1], hold[1], read[1][0], read[1][1])

    centre = max(range(PHASE_STEPS_PER_CYCLE), key=lambda candidate: worst(candidate * step))
    budget.line("worst of the four margins %.3f ns at %d steps, best %.3f ns at %d steps"
                % (worst(forward), steps, worst(centre * step), centre))


def bridge(budget, netlist, report, inputs, outputs, clock, connection):
    budget.start("USB bridge at 60 MHz")
    trace = figure("board_trace")[0]
    match = figure("board_match")
    clock_buffer = figure("lvcmos33_in")
    io_setup = figure("io_input_setup")[0]
    io_hold = figure("io_input_hold")[0]

    # the bridge clock enters on a PCLK pin and reaches every register over the primary tree
    def clock_arrival(cell):
        route = hop_sum(clock(cell))
        insertion = figure("primary_insertion")
        return (clock_buffer[0] + route[0] + insertion[0], clock_buffer[1] + route[1] + insertion[1])

    changes = (figure("bridge_output")[0] + match[0], figure("bridge_output")[1] + match[1])
    budget.line("inputs change %.2f to %.2f ns after the clock at the card's pin" % changes)

    # an input launched at one bridge edge is sampled a high time later on a falling edge, or a
    # period later, and must not change again before the next edge's output delay. setup takes the
    # shortest high time and hold the longest.
    worst_setup = worst_hold = None
    for pin, (logic, falling) in sorted(inputs.items()):
        edge = clock_arrival(logic)
        setup_sample = figure("bridge_high")[0] if falling else BRIDGE_PERIOD
        hold_sample = figure("bridge_high")[1] if falling else BRIDGE_PERIOD
        data_low = changes[0] + figure("lvcmos33_in")[0]
        data_high = changes[1] + figure("lvcmos33_in")[1]
        setup_margin = setup_sample + edge[0] - data_high - io_setup
        hold_margin = BRIDGE_PERIOD + data_low - hold_sample - edge[1] - io_hold
        if worst_setup is None or setup_margin < worst_setup[1]:
            worst_setup = (pin, setup_margin)
        if worst_hold is None or hold_margin < worst_hold[1]:
            worst_hold = (pin, hold_margin)
    falling = sorted(pin for pin, (_, inverted) in inputs.items() if inverted)
    budget.line("%d of %d inputs taken on the falling edge" % (len(falling), len(inputs)))
    budget.check("input setup, worst %s" % worst_setup[0], worst_setup[1])
    budget.check("input hold, worst %s" % worst_hold[0], worst_hold[1])

    latest = earliest = None
    register = figure("lvcmos33_out")
    for pin, logic in sorted(outputs.items()):
        if netlist.cells[logic]["parameters"].get("CLKOMUX") == "INV":
            raise Unreadable("%s leaves from a register on the falling edge, which the budget does not take" % pin)
        edge = clock_arrival(logic)
        pad = connection(netlist.pad(pin), "IOLDO")
        valid = edge[1] + pad[1] + register[1]
        change = edge[0] + pad[0] + register[0]
        if latest is None or valid > latest[1]:
            latest = (pin, valid)
        if earliest is None or change < earliest[1]:
            earliest = (pin, change)
    limit = BRIDGE_PERIOD - trace - figure("bridge_setup")[0] - trace
    budget.line("outputs must be valid at the card's pins %.2f ns after the clock there" % limit)
    budget.check("output setup at the bridge, worst %s at %.3f ns" % latest, limit - latest[1])
    budget.check("output hold at the bridge, earliest %s at %.3f ns" % earliest,
                 earliest[1] + 2 * trace + match[0] - figure("bridge_hold")[0])


# nextpnr takes every I/O register as clocked on the rising edge, so it times the paths from the
# falling-edge input registers as whole periods. Its arrival at each end is the latest from any bridge
# launch, which can only overstate the falling-edge part.
def falling_paths(budget, netlist, report, cones, clock):
    low_time = BRIDGE_PERIOD - figure("bridge_high")[1]
    skew = figure("primary_skew")[1]
    budget.line("each falling-edge register must reach the next rising edge within the low time of %.2f ns"
                % low_time)
    for register, launch, ends in cones:
        launch_route = hop_sum(clock(launch))[1]
        worst = None
        for cell, port in ends:
            entry = report.arrivals.get((cell, port))
            if not entry:
                raise Unreadable("no routed arrival at %s.%s in report.json" % (cell, port))
            arrival = max(late for _, late in entry.values())
            if netlist.cells[cell]["type"] == "TRELLIS_FF":
                setup = report.flop_setup()
            else:
                setup = figure("io_input_setup")[0]
            capture_route = hop_sum(clock(cell))[0]
            margin = low_time - arrival - setup - (launch_route - capture_route) - skew
            if worst is None or margin < worst[2]:
                worst = ("%s.%s" % (cell, port), arrival, margin)
        budget.check("%s, latest of %d ends at %.2f ns" % (register, len(ends), worst[1]), worst[2],
                     worst[0])


def flash(budget, netlist, report, usrmclk, clock_flop, outputs, miso, clock):
    budget.start("SPI flash at 37.5 MHz through USRMCLK")
    skew = figure("primary_skew")
    match = figure("board_match")
    serial = report.arrival(usrmclk, "PADDO")
    mclk = figure("usrmclk")
    clock_route = hop_sum(clock(clock_flop))
    clock_out = (clock_route[0] + serial[0] + mclk[0], clock_route[1] + serial[1] + mclk[1])
    budget.line("flash clock at the MCLK ball %.3f to %.3f ns after its core edge" % clock_out)
    for pin, flop in sorted(outputs.items()):
        route = hop_sum(clock(flop))
        arrival = report.arrival(netlist.pad(pin), "I")
        buffer = figure("lvcmos33_out_fabric")
        low = route[0] + arrival[0] + buffer[0] + skew[0]
        high = route[1] + arrival[1] + buffer[1] + skew[1]
        # the output changes with the falling flash clock and the flash samples one core period later
        budget.check("%s setup at the flash" % pin,
                     CORE_PERIOD + clock_out[0] + match[0] - high - figure("flash_setup")[0])
        budget.check("%s hold at the flash" % pin,
                     CORE_PERIOD + low - clock_out[1] - match[1] - figure("flash_hold")[0])

    # flash_miso changes after the flash clock falls and is sampled two core edges later
    trace = figure("board_trace")[0]
    setup = report.flop_setup()
    hold = figure("fabric_hold")[0]
    for cell, port in miso:
        arrival = report.arrival(cell, port, "<async>")
        route = hop_sum(clock(cell))
        late = clock_out[1] + trace + figure("flash_valid")[1] + trace + figure("lvcmos33_in")[1] + arrival[1]
        early = clock_out[0] + trace + figure("flash_valid")[0] + trace + figure("lvcmos33_in")[0] + arrival[0]
        budget.check("flash_miso setup at %s" % cell, 2 * CORE_PERIOD + route[0] + skew[0] - late - setup)
        budget.check("flash_miso hold at %s" % cell, early - route[1] - skew[1] - hold)


if __name__ == "__main__":
    sys.exit(main())
