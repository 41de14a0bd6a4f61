#!/usr/bin/env python3
import json
import sys
from pathlib import Path

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "flow" / "serenje.lpf"
PINOUT = ROOT / "doc" / "pinout.rst"

PORT_BANKS = {0: 7, 1: 6, 2: 2, 3: 3}
NO_OUTPUT_REGISTER = "T3"
LANES = 4


def fail(message):
    sys.exit("pins.py: " + message)


class Device:
    def __init__(self, path):
        database = json.load(open(path))
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        self.pins = {}
        for site, where in database["packages"][PACKAGE].items():
            info = metadata.get((where["row"], where["col"], where["pio"]))
            if info is None:
                fail("no metadata for site %s" % site)
            self.pins[site] = {
                "site": site, "bank": info["bank"], "row": where["row"], "col": where["col"],
                "pio": where["pio"], "function": info.get("function", ""),
            }
        self.used = {}

    def take(self, site, signal):
        if site not in self.pins:
            fail("%s: site %s is not a %s pin" % (signal, site, PACKAGE))
        if site in self.used:
            fail("site %s given to both %s and %s" % (site, self.used[site], signal))
        self.used[site] = signal

    def free(self, bank):
        return [p for p in self.pins.values() if p["bank"] == bank and p["site"] not in self.used]

    def by_function(self, bank, function):
        found = [p for p in self.pins.values() if p["bank"] == bank and function in p["function"].split("/")]
        if len(found) != 1:
            fail("bank %d has %d pins with function %s" % (bank, len(found), function))
        return found[0]

    def by_site(self, site):
        if site not in self.pins:
            fail("site %s is not a %s pin" % (site, PACKAGE))
        return self.pins[site]

    def pairs(self, bank, true_pio):
        complement = chr(ord(true_pio) + 1)
        rows = {}
        for pin in self.pins.values():
            if pin["bank"] == bank and pin["pio"] in (true_pio, complement):
                rows.setdefault(pin["row"], {})[pin["pio"]] = pin
        return [(row, members[true_pio], members[complement])
                for row, members in sorted(rows.items()) if len(members) == 2]


def main():
    device = Device(IODB)
    signals = []

    def place(name, pin, io_type, direction, group, extra="", pair=None):
        device.take(pin["site"], name)
        if pair is not None:
            device.take(pair["site"], name + " (complement)")
        signals.append({
            "name": name, "site": pin["site"], "bank": pin["bank"], "row": pin["row"], "pio": pin["pio"],
            "pair": "%s/%s" % (pin["pio"], pair["pio"]) if pair else "", "io_type": io_type,
            "direction": direction, "group": group, "extra": extra,
            "complement": pair["site"] if pair else "",
        })

    # oscillator on the upper-left PLL input
    osc = device.by_function(7, "ULC_GPLL0T_IN")
    place("osc_clock", osc, "LVCMOS25", "input", "oscillator")

    # LVDS ports
    for port, bank in PORT_BANKS.items():
        group = "port %d" % port
        clock_true = device.by_function(bank, "PCLKT%d_0" % bank)
        if clock_true["pio"] != "C":
            fail("PCLKT%d_0 is on PIO %s, not on a C/D pair" % (bank, clock_true["pio"]))
        clock_row = clock_true["row"]
        receive = [(row, p, n) for row, p, n in device.pairs(bank, "C")
                   if p["site"] not in device.used and n["site"] not in device.used]
        clock_pair = [entry for entry in receive if entry[0] == clock_row]
        if len(clock_pair) != 1:
            fail("%s: the PCLKT%d_0 pair is not free" % (group, bank))
        lanes = sorted((entry for entry in receive if entry[0] != clock_row),
                       key=lambda entry: (abs(entry[0] - clock_row), entry[0]))[:LANES]
        if len(lanes) < LANES:
            fail("%s: bank %d has only %d free C/D pairs for receive lanes" % (group, bank, len(lanes)))
        place("rx_clock_p[%d]" % port, clock_pair[0][1], "LVDS", "input", group, pair=clock_pair[0][2])
        for lane, (_, true_pin, complement) in enumerate(sorted(lanes)):
            place("rx_lane_p[%d]" % (LANES * port + lane), true_pin, "LVDS", "input", group, pair=complement)

        transmit = [(row, p, n) for row, p, n in device.pairs(bank, "A")
                    if p["site"] not in device.used and n["site"] not in device.used]
        chosen = sorted(sorted(transmit, key=lambda entry: (abs(entry[0] - clock_row), entry[0]))[:LANES + 1])
        if len(chosen) < LANES + 1:
            fail("%s: bank %d has only %d free A/B pairs for transmit" % (group, bank, len(chosen)))
        # the forwarded clock sits in the middle of its lanes to even out the skew
        middle = chosen.pop(LANES // 2)
        place("tx_clock_p[%d]" % port, middle[1], "LVDS", "output", group, pair=middle[2])
        for lane, (_, true_pin, complement) in enumerate(chosen):
            place("tx_lane_p[%d]" % (LANES * port + lane), true_pin, "LVDS", "output", group, pair=complement)

    # status and trigger pins
    misc = sorted(device.free(7), key=lambda pin: (pin["row"], pin["pio"]))
    names = ["led[%d]" % index for index in range(4)] + ["trigger_in", "trigger_out"]
    if len(misc) < len(names):
        fail("bank 7 has only %d free pins for LEDs and triggers" % len(misc))
    for name, pin in zip(names, misc):
        place(name, pin, "LVCMOS25", "input" if name == "trigger_in" else "output", "status")

    # SPI flash on its configuration pins, clock through USRMCLK
    for name, function, direction in (("flash_cs_n", "CSSPIN", "output"), ("flash_mosi", "MOSI", "output"),
                                      ("flash_miso", "MISO", "input")):
        place(name, device.by_function(8, function), "LVCMOS33", direction, "flash")

    # the flash's WP# and HOLD# are wired to D2 and D3, so those two stay unused.
    for function in ("IO2", "IO3"):
        device.take(device.by_function(8, function)["site"], "flash reserve %s" % function)

    # USB FIFO bridge, all in bank 1 around its clock pin
    bridge_clock = device.by_function(1, "PCLKT1_0")
    place("bridge_clock", bridge_clock, "LVCMOS33", "input", "bridge")
    bridge = [("bridge_data[%d]" % bit, "inout", "") for bit in range(8)]
    bridge += [("bridge_rxf_n", "input", "PULLMODE=UP"), ("bridge_txe_n", "input", "PULLMODE=UP"),
               ("bridge_rd_n", "output", ""), ("bridge_wr_n", "output", ""), ("bridge_oe_n", "output", "")]
    near = sorted(device.free(1), key=lambda pin: (abs(pin["col"] - bridge_clock["col"]), pin["col"], pin["pio"]))
    if len(near) < len(bridge):
        fail("bank 1 has only %d free pins for the bridge" % len(near))
    for (name, direction, extra), pin in zip(bridge, sorted(near[:len(bridge)], key=lambda p: (p["col"], p["pio"]))):
        place(name, pin, "LVCMOS33", direction, "bridge", extra)

    # SDRAM signals that change least often go to bank 8, the rest to banks 0 and 1. T3 takes the
    # constant CKE, because its tile (SPICB0) has no output register in the bitstream database.
    place("sdram_cke", device.by_site(NO_OUTPUT_REGISTER), "LVCMOS33", "output", "sdram", "SLEWRATE=FAST")
    slow = ["sdram_cs_n", "sdram_dqm", "sdram_bank[0]", "sdram_bank[1]"]
    slow += ["sdram_address[%d]" % bit for bit in (9, 11, 12)]
    bank8 = sorted(device.free(8), key=lambda pin: (pin["col"], pin["pio"]))
    if len(bank8) != len(slow):
        fail("bank 8 has %d free pins, the SDRAM needs exactly %d there" % (len(bank8), len(slow)))
    for name, pin in zip(slow, bank8):
        place(name, pin, "LVCMOS33", "output", "sdram", "SLEWRATE=FAST")
    fast = [("sdram_dq[%d]" % bit, "inout") for bit in range(32)]
    fast += [("sdram_ras_n", "output"), ("sdram_cas_n", "output"), ("sdram_we_n", "output"),
             ("sdram_clock", "output")]
    fast += [("sdram_address[%d]" % bit, "output") for bit in (0, 1, 2, 3, 4, 5, 6, 7, 8, 10)]
    top = sorted(device.free(0) + device.free(1), key=lambda pin: (pin["col"], pin["pio"]))
    if len(top) != len(fast):
        fail("banks 0 and 1 have %d free pins, the SDRAM needs exactly %d there" % (len(top), len(fast)))
    for (name, direction), pin in zip(fast, top):
        place(name, pin, "LVCMOS33", direction, "sdram", "SLEWRATE=FAST")

    write_lpf(signals)
    write_pinout(signals)
    print("pins.py: %d signals on %d sites, %s and %s written" % (
        len(signals), len(device.used), LPF.relative_to(ROOT), PINOUT.relative_to(ROOT)))


def write_lpf(signals):
    lines = ["# generated by flow/pins.py from the Trellis device database, do not edit", ""]
    lines += ["# clocks"]
    lines += ['FREQUENCY PORT "osc_clock" 25 MHZ;']
    lines += ['FREQUENCY PORT "rx_clock_p[%d]" 200 MHZ;' % port for port in PORT_BANKS]
    lines += ['FREQUENCY PORT "bridge_clock" 60 MHZ;']
    for group in dict.fromkeys(signal["group"] for signal in signals):
        members = [signal for signal in signals if signal["group"] == group]
        lines += ["", "# %s, bank %s" % (group, ", ".join(str(b) for b in sorted({s["bank"] for s in members})))]
        for signal in members:
            settings = "IO_TYPE=%s" % signal["io_type"]
            if signal["extra"]:
                settings += " " + signal["extra"]
            lines.append('LOCATE COMP "%s" SITE "%s";' % (signal["name"], signal["site"]))
            lines.append('IOBUF PORT "%s" %s;' % (signal["name"], settings))
    LPF.write_text("\n".join(lines) + "\n")


def write_pinout(signals):
    headings = ["Signal", "Site", "Bank", "Pair and PIO", "I/O type", "Direction"]
    rows = []
    for signal in signals:
        pio = "R%d %s" % (signal["row"], signal["pio"]) if signal["bank"] in (2, 3, 6, 7) else signal["pio"]
        if signal["pair"]:
            pio = "R%d %s (complement %s)" % (signal["row"], signal["pair"], signal["complement"])
        io_type = signal["io_type"] + (" " + signal["extra"] if signal["extra"] else "")
        rows.append([signal["name"], signal["site"], str(signal["bank"]), pio, io_type, signal["direction"]])
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [".. generated by flow/pins.py from the Trellis device database, do not edit", "",
            "Pinout", "======", "",
            "Every pin of serenje_top on the LFE5U-85F-8BG381 is listed below as the pin script places it. "
            "Banks 2, 3, 6 and 7 run at 2.5 V and banks 0, 1 and 8 at 3.3 V. "
            "An LVDS pair is constrained on its true pin, and its complement is shown in the pair column. "
            "Both images, the field upgrade and the golden image of the release 1.0 configuration, "
            "use these pins and I/O standards from one LPF.", "",
            "Each LVDS port owns one bank: port 0 bank 7, port 1 bank 6, port 2 bank 2 and port 3 bank 3. "
            "The five transmit pairs use A/B pairs, which carry the true LVDS drivers, "
            "with the forwarded clock in the middle of its lanes. "
            "The five receive pairs use C/D pairs, and the receive clock arrives on the bank's PCLKT?_0 pair. "
            "Any PCLK input of a side can reach either ECLKSYNC of either bank on that side. "
            "On the left, the CLKDIVF with index 0 takes only ECLK0 of bank 6 or bank 7 and the one with "
            "index 1 only ECLK1, and the right side works the same way with banks 2 and 3. "
            "The two receive clocks of a side must therefore use different edge clock indices. "
            "nextpnr hands out the edge clocks of a bank in packing order, "
            "so the transmit pins of ports 1 and 3 pass through a zero-tap DELAYF, "
            "which gives their receive clocks ECLK0 while ports 0 and 2 receive on ECLK1.", "",
            "The oscillator enters on the ULC_GPLL0T_IN pin, which feeds PLL_L at EHXPLL_UL directly. "
            "The bridge clock uses PCLKT1_0. "
            "The flash keeps its configuration pins (CSSPIN, MOSI and MISO) and its clock leaves on the "
            "dedicated MCLK ball through USRMCLK. "
            "These pins are ordinary user I/O after configuration because the bitstream does not make "
            "the SPI port persistent, so no SYSCONFIG setting is needed. "
            "Sites Y2 and W1 (D2 and D3) stay unused for the flash's WP# and HOLD#. "
            "The eight other bank 8 pins carry the SDRAM signals that change least often. T3 carries the constant "
            "CKE, because its tile has no output register in the bitstream database and every other SDRAM "
            "output leaves from one.", "",
            rule, line(headings), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    PINOUT.write_text("\n".join(text))


if __name__ == "__main__":
    main()
