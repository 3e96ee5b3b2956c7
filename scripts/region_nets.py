#!/usr/bin/env python3
# ============================================================================
# region_nets.py : long placed nets that cross one area of the die, by unit
# ============================================================================
# Reads a run's placed design (placed.json) and cell positions
# (placed_cells.csv, written by scripts/placed_paths.py) and counts the nets
# whose bounding box crosses the area X0,Y0,X1,Y1 and spans MIN_SPAN tiles or
# more (width plus height), grouped by the unit of the driving cell and the
# units of the cells it drives. The span summed over a group tells which
# units bring long wires into a crowded area.
#
# Usage: region_nets.py RUN_FOLDER X0,Y0,X1,Y1 [MIN_SPAN]
# Exits 1 when a file is missing, no cell has a position or no net crosses
# the area, so that a wrong run folder is never reported as an empty list.

import collections
import csv
import json
import os
import re
import sys


def unit(name):
    parts = name.split(".")
    if len(parts) >= 2 and (re.match(r"g_\w+\[\d+\]$", parts[0]) or parts[0] == "u_hostlink"):
        return ".".join(parts[:2]) if re.match(r"u_\w+$", parts[1]) else parts[0]
    return parts[0] if len(parts) > 1 else "top"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: region_nets.py RUN_FOLDER X0,Y0,X1,Y1 [MIN_SPAN]")
    run = sys.argv[1]
    x0, y0, x1, y1 = map(int, sys.argv[2].split(","))
    min_span = int(sys.argv[3]) if len(sys.argv) == 4 else 16
    for name in ("placed.json", "placed_cells.csv"):
        if not os.path.isfile(os.path.join(run, name)):
            print(f"region_nets: no {name} in {run}")
            sys.exit(1)

    position = {}
    with open(os.path.join(run, "placed_cells.csv")) as table:
        for row in csv.reader(table):
            position[row[0]] = (int(row[1]), int(row[2]))
    with open(os.path.join(run, "placed.json")) as handle:
        design = json.load(handle)
    cells = list(design["modules"].values())[0]["cells"]
    if not position or not cells:
        print(f"region_nets: no placed cells in {run}")
        sys.exit(1)

    driver = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = name
                else:
                    users[bit].append(name)

    count = collections.Counter()
    span_sum = collections.Counter()
    for bit, source in driver.items():
        if source not in position:
            continue
        points = [position[source]] + [position[u] for u in users[bit] if u in position]
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        if max(xs) < x0 or min(xs) > x1 or max(ys) < y0 or min(ys) > y1:
            continue
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if span < min_span:
            continue
        ends = sorted({unit(u) for u in users[bit] if u in position} - {unit(source)})
        key = f"{unit(source)} -> {','.join(ends) if ends else '(own unit)'}"
        count[key] += 1
        span_sum[key] += span
    if not count:
        print(f"region_nets: no net of {min_span} tiles or more crosses {sys.argv[2]} in {run}")
        sys.exit(1)

    print(f"nets spanning {min_span} tiles or more across x {x0}-{x1}, y {y0}-{y1} in {run}")
    print(f"{'nets':>6} {'span':>8}  driver unit -> driven units")
    for key, _ in sorted(span_sum.items(), key=lambda item: -item[1])[:40]:
        print(f"{count[key]:6d} {span_sum[key]:8d}  {key[:120]}")
    print(f"total {sum(count.values())} nets, span {sum(span_sum.values())}")


if __name__ == "__main__":
    main()
