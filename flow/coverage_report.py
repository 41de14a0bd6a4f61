#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys


def read_info(path):
    lines = collections.defaultdict(dict)
    source = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if text.startswith("SF:"):
            source = text[3:]
        elif text.startswith("DA:"):
            if source is None:
                raise ValueError(f"{path}:{number}: DA before SF")
            line, count = text[3:].split(",")[:2]
            hits = lines[source]
            hits[int(line)] = max(hits.get(int(line), 0), int(count))
        elif text == "end_of_record":
            source = None
    return lines


def rtl_name(source, root):
    parts = pathlib.PurePath(source).parts
    if root not in parts:
        return None
    return pathlib.PurePath(*parts[parts.index(root):])


def module_of(path):
    match = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    return match.group(1) if match else path.stem


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def annotated_misses(directory, name):
    path = directory / name.name
    if not path.is_file():
        return []
    return [number for number, text in enumerate(path.read_text().splitlines(), 1) if text.startswith("%")]


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="line coverage of the rtl from verilator_coverage --write-info")
    parser.add_argument("info", type=pathlib.Path)
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--unreached", type=pathlib.Path)
    parser.add_argument("--annotated", type=pathlib.Path)
    arguments = parser.parse_args()

    if not arguments.info.is_file():
        print(f"coverage: no coverage data at {arguments.info}")
        return 1
    try:
        lines = read_info(arguments.info)
    except ValueError as error:
        print(f"coverage: {error}")
        return 1

    per_file = {}
    for source, hits in lines.items():
        name = rtl_name(source, arguments.root)
        if name is not None:
            merged = per_file.setdefault(name, {})
            for line, count in hits.items():
                merged[line] = max(merged.get(line, 0), count)
    sources = sorted(p for p in pathlib.Path(arguments.root).rglob("*.sv") if not p.name.endswith("_pkg.sv"))
    missing = [str(p) for p in sources if pathlib.PurePath(p) not in per_file]
    if not per_file:
        print(f"coverage: no line of {arguments.root}/ in {arguments.info}")
        return 1

    folders = collections.defaultdict(lambda: [0, 0])
    rows = []
    for name in sorted(per_file):
        hits = per_file[name]
        total, hit = len(hits), sum(1 for count in hits.values() if count > 0)
        folder = str(name.parent)
        folders[folder][0] += hit
        folders[folder][1] += total
        module = module_of(pathlib.Path(name)) if pathlib.Path(name).is_file() else name.stem
        unreached = [line for line, count in hits.items() if count == 0]
        # the lcov lines of verilator_coverage can sit one above the statement, so the list is taken
        # from its annotated sources when they are given
        if arguments.annotated:
            marked = annotated_misses(arguments.annotated, name)
            if len(marked) != len(unreached):
                print(f"coverage: {name} has {len(unreached)} unreached lines in lcov but {len(marked)} annotated")
                return 1
            unreached = marked
        rows.append((folder, module, hit, total, unreached))

    print(f"{'folder':<14} {'lines':>7} {'reached':>8} {'cover':>7}")
    for folder in sorted(folders):
        hit, total = folders[folder]
        print(f"{folder:<14} {total:>7} {hit:>8} {percent(hit, total):>6.1f}%")
    print()
    print(f"{'module':<22} {'folder':<12} {'lines':>6} {'reached':>8} {'cover':>7}")
    for folder, module, hit, total, _ in rows:
        print(f"{module:<22} {folder:<12} {total:>6} {hit:>8} {percent(hit, total):>6.1f}%")

    hit = sum(row[2] for row in rows)
    total = sum(row[3] for row in rows)
    print()
    print(f"total: {hit} of {total} lines of {arguments.root}/ reached, {percent(hit, total):.2f} % (target {arguments.target:g} %)")

    if arguments.unreached:
        with arguments.unreached.open("w") as out:
            for folder, module, _, _, unreached in rows:
                if unreached:
                    out.write(f"{folder}/{module}: {ranges(unreached)}\n")

    failed = False
    if missing:
        print("sources with no line points (instances and assignments only): " + " ".join(missing))
    if percent(hit, total) < arguments.target:
        print(f"coverage: below the target of {arguments.target:g} %")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
