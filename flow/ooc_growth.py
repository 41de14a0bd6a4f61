#!/usr/bin/env python3
"""usage: ooc_growth.py OOC_FOLDER [UNIT...]

Size of each unit out of context against its figure in the release run of 34d7fe5 (flow/ooc_release1.tsv),
failing when a unit passes its growth limit or when a limited unit has no report. A unit that release 1.0
did not have is listed with - in every column and only its size is printed."""
import glob
import json
import os
import sys

TABLE = os.environ.get("OOC_RELEASE_TABLE", "flow/ooc_release1.tsv")


def read_table():
    rows = {}
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit("%s: unparsed row %r" % (TABLE, line))
        unit, comb, ram, comb_limit, ram_limit = fields
        limit = None if comb_limit == "-" else (int(comb_limit), int(ram_limit))
        if comb == "-":
            if limit is not None:
                sys.exit("%s: a limit needs a release figure, row %r" % (TABLE, line))
            rows[unit] = (None, None, None)
        else:
            rows[unit] = (int(comb), int(ram), limit)
    return rows


def measured(folder, unit):
    reports = sorted(glob.glob(os.path.join(folder, unit, "report*.json")))
    if not reports:
        return None
    figures = set()
    for path in reports:
        utilization = json.load(open(path))["utilization"]
        figures.add((utilization["TRELLIS_COMB"]["used"], utilization["DP16KD"]["used"]))
    if len(figures) != 1:
        sys.exit("%s: seeds disagree on the unit's size: %s" % (unit, sorted(figures)))
    return figures.pop()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    table = read_table()
    units = sys.argv[2:] or list(table)
    failed = False

    print("%-16s %12s %8s %8s %12s  %s" % ("unit", "TRELLIS_COMB", "34d7fe5", "growth", "DP16KD", "limit"))
    for unit in units:
        if unit not in table:
            print("%-16s not in %s" % (unit, TABLE))
            failed = True
            continue
        comb_before, ram_before, limit = table[unit]
        figures = measured(folder, unit)
        if figures is None:
            print("%-16s no report" % unit)
            failed = True
            continue
        comb, ram = figures
        if comb_before is None:
            print("%-16s %12d %8s %8s %8d      new since release 1.0" % (unit, comb, "-", "-", ram))
            continue
        growth = 100.0 * (comb - comb_before) / comb_before
        if limit is None:
            verdict = "none"
        else:
            met = comb <= limit[0] and ram <= limit[1]
            failed |= not met
            verdict = "%d and %d DP16KD, %s" % (limit[0], limit[1], "met" if met else "EXCEEDED")
        print("%-16s %12d %8d %+7.1f%% %8d (%d)  %s" % (unit, comb, comb_before, growth, ram, ram_before, verdict))

    # a limit is never judged on a unit that was not run
    for unit, (_, _, limit) in table.items():
        if limit is not None and unit not in units:
            print("%-16s not run, its limit is not judged" % unit)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
