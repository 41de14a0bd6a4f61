#!/usr/bin/env python3
"""usage: check_unchanged.py RELEASE_COMMIT [TREE]

Pins, I/O standards and clock frequencies of TREE (the work tree by default) against a release commit: the LPF
byte for byte, and every EHXPLLL setting with the phase parameters that feed it."""
import os
import re
import subprocess
import sys

LPF = "flow/serenje.lpf"
CLOCKS = "rtl/top/clock_reset.sv"
TOP = "rtl/top/serenje_top.sv"


def released(commit, path):
    result = subprocess.run(["git", "show", "%s:%s" % (commit, path)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("cannot read %s at %s: %s" % (path, commit, result.stderr.strip()))
    return result.stdout


def current(tree, path):
    try:
        return open(os.path.join(tree, path)).read()
    except OSError as error:
        sys.exit("cannot read %s: %s" % (path, error))


def code(text):
    return re.sub(r"\s+", " ", re.sub(r"//[^\n]*", "", text))


def parameter_block(text, start):
    # the text between the '#(' at start and its closing parenthesis
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def settings(clocks, top):
    found = []
    clocks = code(clocks)
    for match in re.finditer(r"\bEHXPLLL\s*#\s*\(", clocks):
        block = parameter_block(clocks, match.end() - 1)
        if block is None:
            return None
        name = re.match(r"\s*(\w+)", clocks[match.end() - 1 + len(block):])
        found.append(("EHXPLLL %s" % (name.group(1) if name else "?"), block.strip()))
    for match in re.finditer(r"\b(parameter|localparam)\s+int\s+(\w+)\s*=\s*([^,;)]+)", clocks):
        if re.search(r"PHASE|COARSE|FINE|VCO", match.group(2)):
            found.append(("%s %s" % (match.group(1), match.group(2)), match.group(3).strip()))
    top = code(top)
    match = re.search(r"\bclock_reset\s*#\s*\(", top)
    if match:
        found.append(("clock_reset overrides", parameter_block(top, match.end() - 1)))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    commit = sys.argv[1]
    tree = sys.argv[2] if len(sys.argv) == 3 else "."
    differences = 0

    old, new = released(commit, LPF), current(tree, LPF)
    if old != new:
        old_lines, new_lines = old.splitlines(), new.splitlines()
        for number in range(max(len(old_lines), len(new_lines))):
            a = old_lines[number] if number < len(old_lines) else "(none)"
            b = new_lines[number] if number < len(new_lines) else "(none)"
            if a != b:
                print("%s line %d differs:\n  %s %s\n  now   %s" % (LPF, number + 1, commit, a, b))
                differences += 1
        differences = max(differences, 1)
    else:
        print("%s identical to %s, %d lines" % (LPF, commit, len(new.splitlines())))

    old = settings(released(commit, CLOCKS), released(commit, TOP))
    new = settings(current(tree, CLOCKS), current(tree, TOP))
    if not old or not new or not any(name.startswith("EHXPLLL") for name, _ in old):
        sys.exit("no EHXPLLL settings parsed from %s" % CLOCKS)
    if old != new:
        for (name, value), (new_name, new_value) in zip(old, new):
            if (name, value) != (new_name, new_value):
                print("PLL setting differs:\n  %s %s %s\n  now   %s %s" % (commit, name, value, new_name, new_value))
        if len(old) != len(new):
            print("%s: %d settings at %s, %d now" % (CLOCKS, len(old), commit, len(new)))
        differences += 1
    else:
        plls = sum(1 for name, _ in new if name.startswith("EHXPLLL"))
        print("%d EHXPLLL settings and %d phase settings identical to %s" % (plls, len(new) - plls, commit))

    print("unchanged" if differences == 0 else "changed against %s" % commit)
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
