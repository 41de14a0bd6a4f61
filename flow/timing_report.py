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
    (r"mem_forward", 133.33),
    (r"mem", 133.33),
    (r"core", 75.0),
    (r"bridge", 60.0),
]


# The edge clocks load only IDDRX2F and ODDRX2F cells, for which nextpnr has no timing arcs, and the
# forwarded SDRAM clock has no data path, so nextpnr gives them no figure. They are printed as not
# timed, never as met.
UNTIMED = {r"tx_eclk": "loads only ODDRX2F cells, which nextpnr does not time",
           r"rx_eclk": "loads only IDDRX2F cells, which nextpnr does not time",
           r"mem_forward": "loads only the ODDRX1F of sdram_clock, whose inputs are constant"}


def target_of(clock):
    for pattern, mhz in TARGETS:
        if re.search(pattern, clock):
            return mhz
    return None


def check_globals(netlist_path, log):
    """Return the global index of each DCCA-driven net and the faults of the global clock routing."""
    problems = []
    promoted = re.findall(r"promoting clock net (\S+) to global network", log)
    routed = dict(re.findall(r"routing clock net (\S+) using global (\d+)", log))
    netlist = json.load(open(netlist_path))
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        return [], ["%s holds %d modules, expected one" % (netlist_path, len(modules))]
    top = next(iter(modules.values()))
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    users = {}
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users[bit] = users.get(bit, 0) + 1
    buffers = [(name, cell) for name, cell in sorted(top["cells"].items()) if cell["type"] == "DCCA"]
    rows = []
    for name, cell in buffers:
        bit = cell["connections"]["CLKO"][0]
        nets = names.get(bit, [])
        if not nets:
            problems.append("DCCA %s drives no named net" % name)
            continue
        net = min(nets, key=lambda n: (n not in routed, len(n)))
        routing = top["netnames"][net]["attributes"].get("ROUTING", "").split(";")
        pips = [pip for pip in routing[1::3] if pip]
        if not users.get(bit):
            problems.append("DCCA %s drives %s, which has no load" % (name, net))
        elif not pips:
            problems.append("global clock net %s of DCCA %s has no routing" % (net, name))
        rows.append((net, routed.get(net), len(pips)))
    # nextpnr skips a global that it cannot place without a message, so each DCCA must have its line
    if len(routed) < len(buffers):
        problems.append("%d 'routing clock net' lines for %d DCCAs" % (len(routed), len(buffers)))
    # a net that a netlist DCCA drives is reported as promoted but keeps its own name
    buffered = {net for net, _, _ in rows}
    for net in promoted:
        if net not in buffered and "$glbnet$" + net not in buffered:
            problems.append("promoted clock net %s has no DCCA in the netlist" % net)
    return rows, problems


def summarize(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    netlist_path = os.path.join(folder, "routed.json")
    problems = []
    if not all(os.path.exists(path) for path in (report_path, log_path, netlist_path)):
        return None, ["missing report, log or routed netlist in %s" % folder]
    report = json.load(open(report_path))
    log = open(log_path).read()
    globals_rows, global_problems = check_globals(netlist_path, log)
    problems += global_problems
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
    return (rows, hold_count, globals_rows), problems


def print_folder(folder, result, problems):
    print("run %s" % folder)
    if result:
        rows, hold_count, globals_rows = result
        print("  %-48s %9s %9s %s" % ("clock", "achieved", "target", ""))
        for clock, achieved, target, met in rows:
            print("  %-48s %9.2f %9.2f %s" % (clock[:48], achieved, target, "met" if met else "MISSED"))
        print("  hold violations: %d" % hold_count)
        print("  %-48s %9s %9s" % ("global clock net", "global", "pips"))
        for net, index, pips in globals_rows:
            print("  %-48s %9s %9d %s" % (net[:48], "none" if index is None else index, pips,
                                          "routed" if pips else "UNROUTED"))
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
