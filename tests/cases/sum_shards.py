#!/usr/bin/env python3
"""usage: sum_shards.py LOG_DIRECTORY

Sums the false-flag shards listed in tests/lists with set 'full' from their logs, and fails on a
missing, failed or unparsed shard."""

import pathlib
import re
import sys

MINIMUM_CLEAN = 3_000_000
SUMMARY = re.compile(r"^\[tb_top\] shard (\d+): (\d+) clean completions, (\d+) false flags, (\d+) faults injected$")
FLAG = re.compile(r"^\[judge_reference\] (false flag|unexpected record) ")


def listed_shards():
    names = []
    for path in sorted((pathlib.Path(__file__).resolve().parent.parent / "lists").glob("*.list")):
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and re.fullmatch(r"false_flags_shard\d+", fields[0]) and fields[1] == "full":
                names.append(fields[0])
    return names


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    directory = pathlib.Path(sys.argv[1])
    names = listed_shards()
    problems = []
    if not names:
        problems.append("no false_flags_shard test is listed")

    clean = flags = 0
    seen = set()
    print(f"{'shard':24} {'clean':>12} {'flags':>6}")
    for name in names:
        log = directory / f"{name}.log"
        if not log.is_file():
            problems.append(f"{name}: no log {log}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
        if len(summaries) != 1:
            problems.append(f"{name}: {len(summaries)} summary lines in {log}")
            continue
        number, shard_clean, shard_flags, faults = (int(value) for value in summaries[0].groups())
        if f"false_flags_shard{number}" != name or number in seen:
            problems.append(f"{name}: summary names shard {number}")
        seen.add(number)
        if faults != 0:
            problems.append(f"{name}: {faults} faults injected")
        if f"PASS {name}" not in lines or "1 passed, 0 failed" not in lines:
            problems.append(f"{name}: did not pass")
        for line in lines:
            if FLAG.search(line):
                print(f"  {name}: {line.strip()}")
        print(f"{name:24} {shard_clean:12,} {shard_flags:6}")
        clean += shard_clean
        flags += shard_flags

    print(f"{'total':24} {clean:12,} {flags:6}")
    if clean < MINIMUM_CLEAN:
        problems.append(f"{clean:,} clean completions, {MINIMUM_CLEAN:,} needed")
    elif flags * 1_000_000 >= clean:
        problems.append(f"{flags} false flags in {clean:,} clean completions, one per million or more")
    else:
        print(f"{1e6 * flags / clean:.3f} false flags per million clean completions")
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
