#!/usr/bin/env python3
"""Compare a memory unit bench service record with a reference one, client by client."""
import sys

CLIENTS = ("fetch 0", "fetch 1", "fetch 2", "fetch 3", "log", "host")

# a moved grant may serve a client one or two commands more or less before the memory reset
COUNT_SLACK = 2
GAP_TOLERANCE = 0.03

# rates may differ by 2% and by one fetch command, whose 32 bytes are 0.32 MB/s of the bench's 100 us window
RATE_TOLERANCE = 0.02
RATE_STEP = 0.32


def read(path):
    takes = {client: [] for client in range(len(CLIENTS))}
    order = []
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("compare_service: %s" % error)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "take" and len(fields) == 5 and int(fields[1]) in takes:
            takes[int(fields[1])].append(tuple(fields[2:]))
            order.append(int(fields[1]))
        elif fields[0] == "rate" and len(fields) == 3 and int(fields[1]) in takes:
            rates[int(fields[1])] = float(fields[2])
        else:
            sys.exit("compare_service: %s line %d not understood: %s" % (path, number, line))
    if sorted(rates) != list(range(len(CLIENTS))):
        sys.exit("compare_service: %s has rates for clients %s, not all six" % (path, sorted(rates)))
    if not any(takes.values()):
        sys.exit("compare_service: %s has no commands" % path)
    return takes, mean_gaps(order), rates


def mean_gaps(order):
    """Mean number of other clients' commands taken between two of each client's own."""
    last = {}
    gaps = {client: [] for client in range(len(CLIENTS))}
    for index, client in enumerate(order):
        if client in last:
            gaps[client].append(index - last[client] - 1)
        last[client] = index
    return {client: sum(values) / len(values) if values else None for client, values in gaps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_service.py REFERENCE RECORD")
    reference_takes, reference_gaps, reference_rates = read(sys.argv[1])
    takes, gaps, rates = read(sys.argv[2])

    failures = 0
    print("client    commands (ref)  order          gap (ref)        MB/s (ref)        result")
    for client, name in enumerate(CLIENTS):
        expected, seen = reference_takes[client], takes[client]
        common = min(len(expected), len(seen))
        order = "same"
        for index in range(common):
            if expected[index] != seen[index]:
                order = "differs at %d" % index
                break
        counted = abs(len(seen) - len(expected)) <= COUNT_SLACK
        rate_ok = abs(rates[client] - reference_rates[client]) <= RATE_TOLERANCE * reference_rates[client] + RATE_STEP
        gap, reference_gap = gaps[client], reference_gaps[client]
        gap_ok = gap is not None and reference_gap is not None and \
            abs(gap - reference_gap) <= GAP_TOLERANCE * max(reference_gap, 1.0)
        passed = order == "same" and counted and gap_ok and rate_ok and common > 0
        failures += not passed
        print("%-9s %5d (%5d)  %-14s %6s (%6s)  %7.2f (%7.2f)  %s" % (
            name, len(seen), len(expected), order,
            "-" if gap is None else "%.2f" % gap, "-" if reference_gap is None else "%.2f" % reference_gap,
            rates[client], reference_rates[client], "pass" if passed else "FAIL"))
    print("PASS" if failures == 0 else "FAIL (%d clients)" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
