#!/usr/bin/env python3
"""Out-of-context result of a unit on every seed against the targets in its clock file: a clock is met
only when every seed meets it, and a seed without a report fails the unit."""
import json
import os
import re
import sys


def main():
    unit, folder, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
    targets = {}
    for line in open(os.path.join(folder, "clocks.py")):
        match = re.match(r'ctx.addClock\("([^"]+)", ([0-9.]+)\)', line)
        if not match:
            sys.exit("%s: unparsed clock line %r" % (unit, line))
        targets[match.group(1)] = float(match.group(2))
    worst = {}
    per_seed = {}
    utilization = None
    failed = False
    for seed in seeds:
        path = os.path.join(folder, "report%s.json" % seed)
        if not os.path.exists(path):
            print("%s seed %s: no report" % (unit, seed))
            failed = True
            continue
        report = json.load(open(path))
        utilization = report["utilization"]
        for clock, entry in report.get("fmax", {}).items():
            worst[clock] = min(worst.get(clock, entry["achieved"]), entry["achieved"])
            per_seed.setdefault(clock, []).append("%.2f" % entry["achieved"])
    if utilization is None:
        sys.exit("%s: no seed produced a report" % unit)
    # nextpnr names a clock by any alias of its net, so targets are matched through the net's bits
    aliases = {}
    netlist_path = os.path.join(folder, "%s.json" % unit)
    if os.path.exists(netlist_path):
        netnames = json.load(open(netlist_path))["modules"][unit]["netnames"]
        bits = {name: tuple(net["bits"]) for name, net in netnames.items()}
        for clock in targets:
            if clock in bits:
                aliases[clock] = {name for name, value in bits.items() if value == bits[clock]}
    lut = utilization["TRELLIS_COMB"]["used"]
    ram = utilization["DP16KD"]["used"]
    print("%s: %d LUT4, %d DP16KD" % (unit, lut, ram))
    for clock, target in targets.items():
        found = [name for name in worst if name == clock or name.endswith("." + clock) or clock in name
                 or name in aliases.get(clock, ())]
        if not found:
            print("  %-20s not reported" % clock)
            failed = True
            continue
        # the worst seed, so that a clock counts as met only on every seed
        achieved = min(worst[name] for name in found)
        met = achieved >= target
        failed |= not met
        print("  %-20s %8.2f MHz, target %8.2f  %s  (seeds %s)" % (clock, achieved, target, "met on every seed" if met else "MISSED",
                                                             " ".join(per_seed[found[0]])))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
