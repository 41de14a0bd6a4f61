#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, or run every row and expect the checks to catch it.

A row names a file, the text of the line it was drawn on (its anchor), the operator and the checks that must
fail on it. When the line has moved or been rewritten, the row follows the most similar line of the file, and
the operator is applied to that line as it is now.
"""
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

TABLE = os.environ.get("MUTANTS_TABLE", "flow/mutants.tsv")
COLUMNS = ["id", "file", "occurrence", "operator", "checks", "anchor"]
FOLLOW_RATIO = 0.75


def op_invert_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_swap_logic(line):
    for old, new in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_off_by_one(line):
    # bounds of a range are skipped, because a wider declaration or part-select is mostly an equivalent fault
    code = line.split("//")[0]
    ranges = [span.span() for span in re.finditer(r"\[[^\[\]]*:[^\[\]]*\]", code)]
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        if any(start < match.start(1) < end for start, end in ranges):
            continue
        value = int(match.group(1))
        return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
    return None


def op_negate_condition(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def op_relational(line):
    # only inside the condition of an if, so nonblocking assignments are never touched
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    condition = match.group(1)
    for old, new in ((">=", ">"), ("<=", "<"), (" > ", " >= "), (" < ", " <= ")):
        if old in condition:
            changed = condition.replace(old, new, 1)
            return line[:match.start(1)] + changed + line[match.end(1):]
    return None


def op_lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)", line)
    if not match:
        return None
    return line[:match.start(2)] + "%g" % (float(match.group(2)) * 0.9) + line[match.end(2):]


def op_lpf_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


OPERATORS = {
    "invert-equality": op_invert_equality,
    "swap-logic": op_swap_logic,
    "off-by-one": op_off_by_one,
    "negate-condition": op_negate_condition,
    "relational": op_relational,
    "lpf-frequency": op_lpf_frequency,
    "lpf-io-type": op_lpf_io_type,
}


EQUIVALENT = "flow/mutants_equivalent.tsv"
RETIRED = "flow/mutants_retired.tsv"


def read_equivalent(rows, path=EQUIVALENT):
    """Rows shown to be equivalent, or whose logic was deleted, with the reason; they stay in the table and are not run."""
    shown = {}
    if not os.path.exists(path):
        return shown
    ids = {row["id"] for row in rows}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or fields[0] not in ids:
            sys.exit("%s: unparsed row or unknown fault %r" % (path, line))
        shown[fields[0]] = fields[1]
    return shown


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    for line in open(TABLE):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit("%s: unparsed row %r" % (TABLE, line))
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def locate(lines, anchor, occurrence):
    exact = [index for index, text in enumerate(lines) if text.strip() == anchor]
    if len(exact) >= occurrence:
        return exact[occurrence - 1]
    scored = [(difflib.SequenceMatcher(None, text.strip(), anchor).ratio(), index)
              for index, text in enumerate(lines)]
    best = max(scored) if scored else (0.0, None)
    return best[1] if best[0] >= FOLLOW_RATIO else None


def apply(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return "file gone"
    lines = open(path).read().split("\n")
    index = locate(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        return "line gone"
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        return "operator does not apply to %r" % lines[index].strip()
    lines[index] = mutated
    open(path, "w").write("\n".join(lines))
    return None


def draw(arguments):
    # --lines FIRST:LAST keeps the draw to one stretch of each file, such as a unit's generate block
    first, last = 1, None
    if "--lines" in arguments:
        index = arguments.index("--lines")
        match = re.fullmatch(r"(\d+):(\d+)", arguments[index + 1] if index + 1 < len(arguments) else "")
        if not match:
            sys.exit("mutants.py draw: --lines takes FIRST:LAST")
        first, last = int(match.group(1)), int(match.group(2))
        del arguments[index:index + 2]
    count, seed, operator_names, checks, files = int(arguments[0]), int(arguments[1]), arguments[2], \
        arguments[3], arguments[4:]
    generator = random.Random(seed)
    rows = read_table()
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    candidates = []
    for name in files:
        lines = open(name).read().split("\n")
        for index, text in enumerate(lines):
            stripped = text.strip()
            if index + 1 < first or (last is not None and index + 1 > last):
                continue
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for operator in operator_names.split(","):
                if OPERATORS[operator](text) not in (None, text):
                    occurrence = sum(1 for other in lines[:index + 1] if other.strip() == stripped)
                    candidates.append((name, occurrence, operator, stripped))
    taken = generator.sample(candidates, min(count, len(candidates)))
    with open(TABLE, "a") as table:
        if not rows:
            table.write("# " + "\t".join(COLUMNS) + "\n")
        for name, occurrence, operator, anchor in taken:
            table.write("\t".join([str(next_id), name, str(occurrence), operator, checks, anchor]) + "\n")
            print("drew %d: %s %s %r" % (next_id, name, operator, anchor))
            next_id += 1


def copy_tree(files, root):
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        if os.path.exists(name):
            os.makedirs(os.path.dirname(os.path.join(root, name)) or root, exist_ok=True)
            shutil.copy2(name, os.path.join(root, name))


def log_name(root, check):
    return os.path.join(root, "check-%s.log" % re.sub(r"[^\w.-]", "_", check))


NAMED_TESTS = re.compile(r"^tests/run(\+[A-Za-z0-9_]+)+$")


def wait_for(path):
    while not os.path.exists(path):
        time.sleep(5)


def run_check(check, root, jobs):
    # a check that reads the original tree's build waits until CI has made it
    if "$ORIGINAL" in check and os.environ.get("ORIGINAL_READY"):
        wait_for(os.environ["ORIGINAL_READY"])
    # test results are shared with the original tree, so a baseline that CI has just run is not run again
    environment = dict(os.environ, BUILD=os.path.join(root, "build"), ORIGINAL=os.getcwd(), JOBS=str(jobs))
    environment.setdefault("TEST_RESULTS", os.path.join(os.getcwd(), "build", "test-results"))
    with open(log_name(root, check), "w") as log:
        result = subprocess.run(check.replace("+", " "), shell=True, cwd=root, env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def first_failure(root, check):
    # the test that failed, when the check is a test run
    try:
        for line in open(log_name(root, check)):
            match = re.match(r"FAIL (\S+?):? ", line)
            if match:
                return match.group(1)
    except OSError:
        pass
    return None


def baseline_from_tests(check, log):
    """A check of named tests passes on the unchanged design when CI's own run of the test set passed each of them."""
    wait_for(log + ".done")
    verdicts = {}
    for line in open(log):
        match = re.match(r"(PASS|FAIL) ([\w.]+)", line)
        if match:
            verdicts[match.group(2)] = match.group(1)
    names = check.split("+")[1:]
    return all(verdicts.get(name) == "PASS" for name in names)


def run_fault(row, files, out, jobs, planted):
    root = os.path.join(out, "fault%s" % row["id"])
    copy_tree(files, root)
    if planted:
        problem = apply(row, root)
        if problem:
            return "problem", problem
    for check in row["checks"].split(","):
        if not run_check(check, root, jobs):
            failed = first_failure(root, check)
            return "caught", check + (" (%s failed)" % failed if failed else "")
    return "missed", None


def run(arguments):
    planted = "--unplanted" not in arguments
    arguments = [argument for argument in arguments if argument != "--unplanted"]
    out = os.path.abspath(arguments[0] if arguments else "build/mutants")
    rows = read_table()
    if arguments[1:]:
        rows = [row for row in rows if row["id"] in arguments[1:]]
    equivalent = read_equivalent(read_table())
    retired = read_equivalent(read_table(), RETIRED)
    for row in rows:
        if row["id"] in equivalent:
            print("EQUIVALENT fault %s (%s, %s): %s" % (row["id"], row["file"], row["operator"], equivalent[row["id"]]))
        if row["id"] in retired:
            print("RETIRED fault %s (%s, %s): %s" % (row["id"], row["file"], row["operator"], retired[row["id"]]))
    rows = [row for row in rows if row["id"] not in equivalent and row["id"] not in retired]
    if not rows:
        print("error: no planted faults in %s" % TABLE)
        print("0 passed, 1 failed")
        sys.exit(1)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    # each check and each fault is one task, with a share of the cores
    total = int(os.environ.get("JOBS") or os.cpu_count())
    jobs = min(total, int(os.environ.get("FAULT_JOBS", "3")))
    clean = os.path.join(out, "clean")
    copy_tree(files, clean)
    checks = sorted({check for row in rows for check in row["checks"].split(",")})
    lock = threading.Lock()
    start = time.time()

    def report(text):
        with lock:
            print("%s (%d s)" % (text, time.time() - start), flush=True)

    tests_log = os.environ.get("MUTANTS_BASELINE_TESTS")

    def baseline_task(check):
        if tests_log and NAMED_TESTS.match(check):
            passed = baseline_from_tests(check, tests_log)
            report("%s baseline %s, from %s" % ("PASS" if passed else "FAIL", check, tests_log))
        else:
            passed = run_check(check, clean, jobs)
            report("%s baseline %s" % ("PASS" if passed else "FAIL", check))
        return passed

    def fault_task(row):
        try:
            outcome = run_fault(row, files, out, jobs, planted)
        except Exception as error:
            outcome = ("problem", "%s: %s" % (type(error).__name__, error))
        report("fault %s %s" % (row["id"], outcome[0]))
        return outcome

    # every check must pass on the unchanged design, or a fault it "catches" proves nothing; a baseline taken
    # from CI's test run only waits, so it has its own thread, and faults judged by a top-level bench go first
    # because they take longest
    waiting = [check for check in checks if tests_log and NAMED_TESTS.match(check)]
    ordered = sorted(rows, key=lambda row: not row["checks"].startswith("tests/run"))
    with concurrent.futures.ThreadPoolExecutor(max(1, total // jobs)) as pool, \
            concurrent.futures.ThreadPoolExecutor(max(1, len(waiting))) as waiter:
        futures = {row["id"]: pool.submit(fault_task, row) for row in ordered}
        baselines = {check: (waiter if check in waiting else pool).submit(baseline_task, check) for check in checks}
        baseline = {check: future.result() for check, future in baselines.items()}
        outcomes = [(row, futures[row["id"]].result()) for row in rows]

    caught = missed = 0
    for row, (outcome, detail) in outcomes:
        label = "fault %s (%s, %s)" % (row["id"], row["file"], row["operator"])
        broken = [check for check in row["checks"].split(",") if not baseline[check]]
        if broken:
            print("FAIL %s: check fails on the unchanged design: %s" % (label, ", ".join(broken)))
            missed += 1
        elif outcome == "problem":
            print("FAIL %s: %s" % (label, detail))
            missed += 1
        elif outcome == "caught":
            print("PASS %s caught by %s" % (label, detail))
            caught += 1
        else:
            print("FAIL %s not caught by %s" % (label, row["checks"]))
            missed += 1
    print("%d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed else 0)


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("draw", "run"):
        sys.exit("usage: mutants.py draw [--lines FIRST:LAST] COUNT SEED OPERATORS CHECKS FILE... | "
                 "mutants.py run [--unplanted] [OUT [ID...]]")
    (draw if sys.argv[1] == "draw" else run)(sys.argv[2:])


if __name__ == "__main__":
    main()
