#!/usr/bin/env python3
# ============================================================================
# pnr_repair.py : timing repair of a finished route with router1
# ============================================================================
"""usage: pnr_repair.py RUN_DIR SEED

Takes the route that scripts/pnr.sh left in RUN_DIR (routed.json, report.json,
place.log) and, while a clock misses its target, frees the routes of the nets
on the worst path of every failing clock and routes the design again with
router1 of nextpnr-ecp5, timing-driven, from the remaining routes. router1
routes the freed arcs in order of criticality and rips up whatever routes
stand in their way, so the other routes move around the critical ones.

A pass is kept only when it routes and lowers the sum over the failing clocks
of the period that each misses by (the negative slack); its routed design,
report and configuration then replace the run's, and its log is kept as
repairN.log beside route.log. A pass that fails to route, times out or does not
lower the sum is dropped, with its files in RUN_DIR/repairN, and the repair
ends. At most REPAIR_PASSES passes (default 3) run, each within REPAIR_TIMEOUT
(default 45m).

Exits 1 when RUN_DIR lacks a finished route or its report lacks the clock
section, so that a missing input is never taken for a route that met timing.
"""

import json
import os
import shutil
import subprocess
import sys


def clock_misses(report_path):
    """Same-clock results of a report: {clock: (achieved MHz, target MHz)}."""
    with open(report_path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        raise ValueError(f"{report_path} has no fmax section")
    return {clock: (value["achieved"], value["constraint"]) for clock, value in fmax.items()}


def negative_slack(clocks):
    """Sum of the periods (ns) by which the failing clocks miss their targets."""
    return sum(1000.0 / achieved - 1000.0 / target
               for achieved, target in clocks.values() if achieved < target)


def critical_nets(report_path, failing):
    """Nets of the worst same-clock path of every failing clock."""
    with open(report_path) as handle:
        report = json.load(handle)
    nets = set()
    for path in report.get("critical_paths", []):
        start = path["from"].split(" ")[-1]
        end = path["to"].split(" ")[-1]
        if start == end and start in failing:
            for step in path["path"]:
                if step["type"] == "routing":
                    nets.add(step["net"])
    return sorted(nets)


def describe(clocks):
    failing = {c: v for c, v in clocks.items() if v[0] < v[1]}
    if not failing:
        return "every clock met"
    return ", ".join(f"{c} {a:.2f} MHz" for c, (a, _) in sorted(failing.items()))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, seed = sys.argv[1], sys.argv[2]
    for name in ("routed.json", "report.json", "place.log"):
        if not os.path.isfile(os.path.join(run, name)):
            sys.exit(f"pnr_repair: {run} has no {name}")
    passes = int(os.environ.get("REPAIR_PASSES", "3"))
    timeout = os.environ.get("REPAIR_TIMEOUT", "45m")
    lpf = os.environ.get("LPF", "constraints/ie_top.lpf")

    try:
        clocks = clock_misses(os.path.join(run, "report.json"))
    except (OSError, ValueError) as error:
        sys.exit(f"pnr_repair: {error}")
    print(f"pnr_repair: route of {run}: {describe(clocks)}")

    for number in range(1, passes + 1):
        failing = {c for c, (a, t) in clocks.items() if a < t}
        if not failing:
            break
        nets = critical_nets(os.path.join(run, "report.json"), failing)
        if not nets:
            sys.exit(f"pnr_repair: the report of {run} has no path of a failing clock")
        folder = os.path.join(run, f"repair{number}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        with open(os.path.join(folder, "nets.txt"), "w") as handle:
            handle.write("\n".join(nets) + "\n")
        env = dict(os.environ, REROUTE_NETS=os.path.join(folder, "nets.txt"), ROUTER="router1")
        settings = subprocess.run(
            ["/usr/bin/python3", "scripts/route_settings.py", os.path.join(run, "routed.json"),
             os.path.join(run, "place.log"), os.path.join(folder, "placed_route.json"),
             os.path.join(folder, "derived.lpf"), "1"], env=env)
        if settings.returncode != 0:
            sys.exit(f"pnr_repair: route_settings.py failed on {run}")
        command = ["timeout", timeout, "nextpnr-ecp5", "--85k", "--package", "CABGA554",
                   "--speed", "7", "--json", os.path.join(folder, "placed_route.json"),
                   "--lpf", lpf, "--lpf", os.path.join(folder, "derived.lpf"),
                   "--no-pack", "--no-place", "--seed", seed,
                   "--write", os.path.join(folder, "routed.json"),
                   "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                   "--textcfg", os.path.join(folder, "ie_top.config"),
                   "-l", os.path.join(folder, "route.log")]
        with open(os.path.join(folder, "stdout.txt"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        log = os.path.join(folder, "route.log")
        finished = (os.path.isfile(os.path.join(folder, "routed.json"))
                    and os.path.isfile(os.path.join(folder, "report.json"))
                    and os.path.isfile(log)
                    and any("Routing complete" in line for line in open(log)))
        if not finished:
            print(f"pnr_repair: pass {number} (router1 on {len(nets)} nets) did not finish "
                  f"(exit {result.returncode}); the route stays as it was")
            break
        try:
            repaired = clock_misses(os.path.join(folder, "report.json"))
        except (OSError, ValueError) as error:
            sys.exit(f"pnr_repair: {error}")
        before, after = negative_slack(clocks), negative_slack(repaired)
        print(f"pnr_repair: pass {number} (router1 on {len(nets)} nets): {describe(repaired)}; "
              f"negative slack {before:.3f} ns -> {after:.3f} ns")
        if after >= before:
            print(f"pnr_repair: pass {number} dropped, the route stays as it was")
            break
        for name in ("routed.json", "report.json", "ie_top.config"):
            shutil.copyfile(os.path.join(folder, name), os.path.join(run, name))
        shutil.copyfile(log, os.path.join(run, f"repair{number}.log"))
        # The freed copy of the design is large and no longer needed
        os.remove(os.path.join(folder, "placed_route.json"))
        clocks = repaired
        print(f"pnr_repair: pass {number} kept")

    print(f"pnr_repair: final route: {describe(clocks)}")


if __name__ == "__main__":
    main()
