#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clock and utilisation figures from nextpnr logs
# ============================================================================
"""usage: pnr_summary.py RUN_FOLDER...

Reads each folder's pnr.log and prints the utilisation, each clock's achieved
frequency against its constraint, and the run's verdict. A log without the
expected sections is an error, never a pass.
"""

import ast
import glob
import json
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO|DCCA):\s+(\d+)/\s*(\d+)")
ITER = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def unit_of(cell):
    parts = cell.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_port") else parts[0]


def critical_paths(folder):
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return
    for path in report.get("critical_paths", []):
        steps = path["path"]
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        units = []
        for step in steps:
            unit = unit_of(step["to"]["cell"])
            if not units or units[-1] != unit:
                units.append(unit)
        print(f"  path {path['from']} -> {path['to']}: {logic + routing:.2f} ns "
              f"(logic {logic:.2f}, routing {routing:.2f}), {len(steps)} steps")
        print(f"    from {start}")
        print(f"    to   {end}")
        print(f"    units {' > '.join(units)}")


def floorplan_regions():
    try:
        with open("scripts/floorplan.py") as handle:
            text = handle.read()
    except OSError:
        return {}
    match = re.search(r"^REGIONS = (\{.*?\})$", text, re.S | re.M)
    return ast.literal_eval(match.group(1)) if match else {}


def congestion(folder, iteration=None):
    # router2 writes one overuse grid per iteration, a line per column x
    files = glob.glob(f"{folder}/heat/*congestion_by_coordinate_*.csv")
    if iteration is not None:
        files = [name for name in files if name.endswith(f"_{iteration}.csv")]
    if not files:
        print("  congestion: no router2 heat map" + (f" of iteration {iteration}" if iteration else ""))
        return
    last = max(files, key=lambda name: int(re.search(r"_(\d+)\.csv$", name).group(1)))
    grid = []
    with open(last) as handle:
        for line in handle:
            grid.append([int(value) for value in line.strip().rstrip(",").split(",") if value])
    block = 16
    totals = {}
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            key = (x // block * block, y // block * block)
            totals[key] = totals.get(key, 0) + value
    overall = sum(totals.values())
    regions = floorplan_regions()
    # Bands of rows, to show the block RAM rows of the die (y 22, 46, 70 and 82)
    band = 6
    rows = {}
    for column in grid:
        for y, value in enumerate(column):
            rows[y // band * band] = rows.get(y // band * band, 0) + value
    bands = "  ".join(f"{y}-{y + band - 1}: {value}" for y, value in sorted(rows.items()) if value)
    print(f"  congestion by rows: {bands}")
    print(f"  congestion: {overall} overused wires in {os.path.basename(last)}, worst {block}x{block} blocks:")
    for (x, y), value in sorted(totals.items(), key=lambda item: -item[1])[:5]:
        inside = [name for name, (x0, y0, x1, y1) in regions.items()
                  if x0 <= x + block // 2 <= x1 and y0 <= y + block // 2 <= y1]
        share = 100.0 * value / overall if overall else 0.0
        print(f"    x {x:3d}-{x + block - 1:3d}  y {y:2d}-{y + block - 1:2d}  {value:6d} ({share:4.1f} %)  "
              f"{', '.join(inside) or 'no region'}")


def summarize(folder):
    # A run in progress has its place and route logs only
    lines = []
    names = ["pnr.log"] if os.path.exists(f"{folder}/pnr.log") else ["place.log", "route.log"]
    for name in names:
        try:
            with open(f"{folder}/{name}") as handle:
                lines += handle.readlines()
        except OSError as error:
            if name != "route.log":
                print(f"{folder}: no log ({error})")
                return False

    clocks = {}
    usage = {}
    for line in lines:
        match = FMAX.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        match = USE.search(line)
        if match:
            usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    iters = [tuple(int(g) for g in m.groups()) for m in map(ITER.search, lines) if m]
    holds = [int(m.group(1)) for m in map(HOLD.search, lines) if m]
    routed = any("Routing complete" in line for line in lines)
    # nextpnr leaves a global net that finds no free index to general routing without a
    # warning, so every buffer must have its "routing clock net" line
    globals_routed = [line.split("routing clock net ")[1].split(" using")[0]
                      for line in lines if "routing clock net " in line]
    # A clock's verdict is that of its last timing section (the repair's, where one was kept),
    # so the error lines of earlier clock checks are read as clock results, not as errors
    errors = [line.strip() for line in lines if line.startswith("ERROR") and not FMAX.search(line)]
    # router2 ends with a router1 check of its own, so the kept repairs are the router1 runs
    # without a router2 run before them
    repairs = (sum(1 for line in lines if "Router1 time" in line)
               - sum(1 for line in lines if "Router2 time" in line))

    print(f"== {folder}")
    for kind, (used, total) in sorted(usage.items()):
        print(f"  {kind:12s} {used:6d} / {total:6d}  {100.0 * used / total:5.1f} %")
    for clock, (fmax, verdict, target) in sorted(clocks.items()):
        print(f"  {clock:40s} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}")
    if iters:
        best = min(iters, key=lambda it: it[2])
        print(f"  router2: {len(iters)} iterations, overused wires first {iters[0][2]}, "
              f"least {best[2]} (iter {best[0]}), last {iters[-1][2]}")
    congestion(folder)
    # The least iteration shows where a curve that turned up again was stuck
    if iters and not routed and best[0] != iters[-1][0]:
        congestion(folder, best[0])
    buffers = usage.get("DCCA", (0, 0))[0]
    # Every route (router2's and each kept repair) lays the global nets again
    globals_runs = max(1, sum(1 for line in lines if "Routing globals" in line))
    global_fault = (any("Routing globals" in line for line in lines)
                    and len(globals_routed) != buffers * globals_runs)
    if any("Routing globals" in line for line in lines):
        print(f"  globals: {len(globals_routed) // globals_runs} of {buffers} buffered nets on the "
              f"primary clock network")
    if repairs > 0:
        print(f"  repair: {repairs} router1 pass{'es' if repairs > 1 else ''} kept")
    if global_fault:
        print("  globals: FAIL, the other buffered nets were left to general routing")
    if routed:
        # nextpnr prints the hold line only when a violation exists
        print(f"  hold: {holds[-1] if holds else 0} violations reported")
        critical_paths(folder)
    for error in errors[:20]:
        print(f"  {error}")
    if not clocks or not usage:
        print("  log lacks the utilisation or clock sections")
        return False
    passed = (routed and not errors and not global_fault
              and all(v == "PASS" for _, v, _ in clocks.values()))
    print(f"  routed: {'yes' if routed else 'no'}  verdict: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    results = [summarize(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
