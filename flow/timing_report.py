#!/usr/bin/env python3
"""Summarize a routed run: each clock against its target, hold violations and utilization."""
import json
import os
import re
import sys

# targets of the specification, MHz, matched against nextpnr clock names by pattern
TARGETS = [
    (r"osc", 25.0),
    (r"tx_eclk", 200.0),
    (r"tx_sclk", 100.0),
    (r"rx_eclk", 200.0),
    (r"rx_sclk", 100.0),
    (r"mem_capture", 133.33),
    (r"mem", 133.33),
    (r"core", 75.0),
    (r"bridge", 60.0),
]


# The edge clocks load only IDDRX2F and ODDRX2F cells, for which nextpnr has no timing arcs, so it
# gives them no figure. They are printed as not timed, never as met.
UNTIMED = {r"tx_eclk": "loads only ODDRX2F cells, which nextpnr does not time",
           r"rx_eclk": "loads only IDDRX2F cells, which nextpnr does not time"}


def target_of(clock):
    for pattern, mhz in TARGETS:
        if re.search(pattern, clock):
            return mhz
    return None


def summarize(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    problems = []
    if not os.path.exists(report_path) or not os.path.exists(log_path):
        return None, ["missing report or log in %s" % folder]
    report = json.load(open(report_path))
    log = open(log_path).read()
    fmax = report.get("fmax")
    if not fmax:
        problems.append("report has no fmax section")
        fmax = {}
    rows = []
    for clock, entry in sorted(fmax.items()):
        target = target_of(clock)
        if target is None:
            problems.append("clock %s has no target" % clock)
            target = entry["constraint"]
        met = entry["achieved"] >= target and entry["achieved"] >= entry["constraint"]
        rows.append((clock, entry["achieved"], target, met))
        if not met:
            problems.append("clock %s at %.2f MHz, target %.2f" % (clock, entry["achieved"], target))
    seen = {pattern for pattern, _ in TARGETS if any(re.search(pattern, c) for c in fmax)}
    for pattern, _ in TARGETS:
        if pattern in UNTIMED:
            if pattern in seen:
                problems.append("clock matching %s is now timed; take it out of UNTIMED" % pattern)
        elif pattern not in seen:
            problems.append("no clock matching %s reported" % pattern)
    # nextpnr prints a hold count only when it is not zero, so the count is trusted only where the
    # final timing analysis after routing is in the log
    routed = log.rfind("Running router2")
    if routed < 0 or log.find("Critical path report for clock", routed) < 0:
        problems.append("no timing analysis after routing in %s" % log_path)
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold[-1]) if hold else 0
    if hold_count:
        problems.append("%d hold violations" % hold_count)
    if "ERROR" in log and not hold_count:
        problems.append("nextpnr log has errors")
    return (rows, hold_count), problems


def print_folder(folder, result, problems):
    print("run %s" % folder)
    if result:
        rows, hold_count = result
        print("  %-48s %9s %9s %s" % ("clock", "achieved", "target", ""))
        for clock, achieved, target, met in rows:
            print("  %-48s %9.2f %9.2f %s" % (clock[:48], achieved, target, "met" if met else "MISSED"))
        print("  hold violations: %d" % hold_count)
    for pattern, reason in UNTIMED.items():
        print("  %-48s not timed: %s" % (pattern, reason))
    for problem in problems:
        print("  problem:", problem)


def main():
    arguments = sys.argv[1:]
    summary = arguments and arguments[0] == "--summary"
    folders = arguments[1:] if summary else arguments
    if not folders:
        sys.exit("usage: timing_report.py [--summary] RUN_FOLDER...")
    # the first folder is the committed seed, which must meet, and one other must meet with it
    clean = 0
    first_clean = False
    for index, folder in enumerate(folders):
        result, problems = summarize(folder)
        print_folder(folder, result, problems)
        clean += not problems
        if index == 0:
            first_clean = not problems
    if summary:
        print("%d of %d runs meet every timed clock and hold; the edge clocks are not timed" % (clean, len(folders)))
    sys.exit(0 if clean == len(folders) or (summary and first_clean and clean >= 2) else 1)


if __name__ == "__main__":
    main()
