#!/usr/bin/env python3
"""Best out-of-context result of a unit over its seeds, against the targets in its clock file."""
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
    best = {}
    constraints = {}
    utilization = None
    for seed in seeds:
        path = os.path.join(folder, "report%s.json" % seed)
        if not os.path.exists(path):
            print("%s seed %s: no report" % (unit, seed))
            continue
        report = json.load(open(path))
        utilization = report["utilization"]
        for clock, entry in report.get("fmax", {}).items():
            best[clock] = max(best.get(clock, 0.0), entry["achieved"])
            constraints[clock] = entry["constraint"]
    if utilization is None:
        sys.exit("%s: no seed produced a report" % unit)
    lut = utilization["TRELLIS_COMB"]["used"]
    ram = utilization["DP16KD"]["used"]
    failed = False
    print("%s: %d LUT4, %d DP16KD" % (unit, lut, ram))
    by_name = {clock: [name for name in best if name == clock or name.endswith("." + clock) or clock in name]
               for clock in targets}
    named = {name for names in by_name.values() for name in names}
    for clock, target in targets.items():
        found = by_name[clock]
        # an exposed I/O cell can give the clock net its own name (sdram_clock_output.SCLK for mem_clock),
        # so a clock not found by name takes the one unnamed net with its constraint
        if not found:
            found = [name for name in best if name not in named and abs(constraints[name] - target) < 0.05]
            if len(found) > 1:
                found = []
        if not found:
            print("  %-20s not reported" % clock)
            failed = True
            continue
        achieved = min(best[name] for name in found)
        met = achieved >= target
        failed |= not met
        print("  %-20s %8.2f MHz, target %8.2f  %s" % (clock, achieved, target, "met" if met else "MISSED"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
