#!/usr/bin/env python3
# ============================================================================
# faults.py : planted-fault draw and check
# ============================================================================
"""usage:
  faults.py draw --seed N --count K [--kind rtl|constraints]
  faults.py run [--only ID,...]

draw appends rows to tests/faults/faults.csv, each a line of a source file and
a fault from the fixed operator list. Rows are never rewritten by a draw.
run copies the tracked tree once per row, plants the fault on the row's line
(found again by its text if the line has moved), runs the row's check, and
fails unless every check fails on its fault.
"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/faults/faults.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# ============================================================================
# Operators
# ============================================================================
OPERATORS = {
    "eq_to_ne":      (re.compile(r" == "), " != "),
    "ne_to_eq":      (re.compile(r" != "), " == "),
    "and_to_or":     (re.compile(r" && "), " || "),
    "or_to_and":     (re.compile(r" \|\| "), " && "),
    "plus_to_minus": (re.compile(r"(?<=\w|\)) \+ (?=\w|\()"), " - "),
    "lt_to_le":      (re.compile(r" < "), " <= "),
    "invert_if":     (re.compile(r"\bif \((.+)\)(\s*(begin)?\s*)$"), r"if (!(\1))\2"),
    "lpf_frequency": (re.compile(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([0-9.]+)( MHZ;)"), None),
    "lpf_site":      (re.compile(r"(LOCATE COMP \"[^\"]+\" SITE \")([A-Z]+)(\d+)(\";)"), None),
    "lpf_io_type":   (re.compile(r"IO_TYPE=LVCMOS33"), "IO_TYPE=LVCMOS25"),
}

KIND_OPERATORS = {
    "rtl": ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "plus_to_minus", "lt_to_le",
            "invert_if"],
    "constraints": ["lpf_frequency", "lpf_site", "lpf_io_type"],
}


def mutate(operator, text):
    pattern, replacement = OPERATORS[operator]
    match = pattern.search(text)
    if not match:
        return None
    if operator == "lpf_frequency":
        value = float(match.group(2)) / 2
        return text[:match.start()] + f"{match.group(1)}{value:g}{match.group(3)}" + text[match.end():]
    if operator == "lpf_site":
        number = int(match.group(3)) + 1
        return text[:match.start()] + f"{match.group(1)}{match.group(2)}{number}{match.group(4)}" \
            + text[match.end():]
    return text[:match.start()] + match.expand(replacement) + text[match.end():]


# ============================================================================
# Table
# ============================================================================
def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def tracked_files():
    result = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return result.stdout.split()


def check_for(path):
    """The CI check that is expected to see a fault in this file."""
    if path.startswith("constraints/"):
        return "make pins-check"
    unit = path.split("/")[1]
    unit = {"xport": "port", "split_merge": "port", "pi_lane": "port"}.get(unit, unit)
    script = f"tb/unit/{unit}/run.sh"
    if os.path.exists(script):
        return f"bash {script}"
    return "make tb"


def candidates(kind):
    files = tracked_files()
    if kind == "rtl":
        files = [f for f in files if f.startswith("rtl/") and f.endswith(".sv")
                 and not f.startswith(("rtl/pkg/", "rtl/common/"))]
    else:
        files = [f for f in files if f.startswith("constraints/") and f.endswith(".lpf")]
    found = []
    for path in sorted(files):
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, text in enumerate(lines, start=1):
            stripped = text.strip()
            if stripped.startswith(("//", "#")):
                continue
            for operator in KIND_OPERATORS[kind]:
                if mutate(operator, text) is not None:
                    found.append((path, number, operator, text))
    return found


def draw(arguments):
    rows = read_table()
    pool = candidates(arguments.kind)
    if not pool:
        sys.exit(f"faults: no candidate line for kind {arguments.kind}")
    generator = random.Random(arguments.seed)
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    added = 0
    while added < arguments.count:
        path, number, operator, text = generator.choice(pool)
        if (path, text, operator) in taken:
            continue
        taken.add((path, text, operator))
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": operator,
                     "original": text, "mutated": mutate(operator, text),
                     "check": check_for(path), "status": "active"})
        print(f"faults: row {next_id}: {path}:{number} {operator}")
        next_id += 1
        added += 1
    write_table(rows)


# ============================================================================
# Run
# ============================================================================
def locate(lines, row):
    hits = [index for index, text in enumerate(lines) if text == row["original"]]
    if not hits:
        hits = [index for index, text in enumerate(lines) if text.strip() == row["original"].strip()]
    if not hits:
        return None
    wanted = int(row["line"]) - 1
    return min(hits, key=lambda index: abs(index - wanted))


def run_row(row, files):
    work = tempfile.mkdtemp(prefix=f"fault{row['id']}-")
    try:
        for path in files:
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)
        build = os.path.join(work, "build")
        os.makedirs(build)
        target = os.path.join(work, row["file"])
        with open(target) as handle:
            lines = handle.read().split("\n")
        index = locate(lines, row)
        if index is None:
            return "error", "line not found"
        mutated = mutate(row["operator"], lines[index])
        if mutated is None:
            return "error", "operator no longer applies"
        lines[index] = mutated
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True, text=True,
                                timeout=1200)
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        if result.returncode != 0:
            return "caught", " | ".join(tail)
        return "missed", " | ".join(tail)
    except subprocess.TimeoutExpired:
        return "error", "check timed out"
    finally:
        shutil.rmtree(work, ignore_errors=True)


def run(arguments):
    rows = read_table()
    if len(rows) < 3:
        print("faults: the table holds fewer than three rows")
        return 1
    if not any(row["file"].startswith("constraints/") for row in rows):
        print("faults: no row plants a fault in the constraints or flow settings")
        return 1
    only = set(arguments.only.split(",")) if arguments.only else None
    files = tracked_files()
    failures = 0
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] != "active":
            print(f"fault {row['id']}: {row['status']}, listed and not run")
            continue
        verdict, detail = run_row(row, files)
        print(f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']}: {verdict} ({detail})")
        if verdict != "caught":
            failures += 1
    caught = sum(1 for row in rows if row["status"] == "active") - failures
    print(f"faults: {caught} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--kind", choices=sorted(KIND_OPERATORS), default="rtl")
    running = commands.add_parser("run")
    running.add_argument("--only")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
