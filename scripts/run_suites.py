#!/usr/bin/env python3
# ============================================================================
# run_suites.py : run test suites side by side against the known-miss list
# ============================================================================
"""usage: run_suites.py [--jobs N] SCRIPT...

Each SCRIPT is a suite's run.sh. A suite passes when it exits 0. Suites named
in tests/known_misses.txt are expected to fail and are reported as known
misses with their reason; such a suite that passes, and any other suite that
fails, fails the run. Logs go to build/suites/.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MISSES = "tests/known_misses.txt"
COUNT = re.compile(r"\b(\d+) passed, (\d+) failed")


def read_misses():
    misses = {}
    if os.path.exists(MISSES):
        with open(MISSES) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                name, _, reason = line.partition(" ")
                misses[name] = reason.strip()
    return misses


def suite_name(script):
    return os.path.dirname(script)


def run(script):
    name = suite_name(script)
    log_path = os.path.join("build", "suites", name.replace("/", "_") + ".log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["bash", script], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1500)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log_path) as log:
        lines = [line.rstrip() for line in log.readlines()]
    counted = [line for line in lines if COUNT.search(line)]
    return name, code, time.time() - start, lines[-3:], log_path, counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("scripts", nargs="+")
    arguments = parser.parse_args()
    for script in arguments.scripts:
        if not os.path.isfile(script):
            print(f"suites: {script} does not exist")
            return 1

    misses = read_misses()
    passed = failed = known = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, code, seconds, tail, log_path, counted in pool.map(run, arguments.scripts):
            last = tail[-1] if tail else "(no output)"
            # A known miss must still run and count its checks, or it hides a crash
            ran = bool(counted) and int(COUNT.search(counted[-1]).group(2)) > 0
            if name in misses and code != 0 and not ran:
                print(f"FAIL            {name} ({seconds:.0f} s): known miss that did not run its checks,"
                      f" log {log_path}")
                failed += 1
            elif name in misses:
                if code == 0:
                    print(f"UNEXPECTED PASS {name} ({seconds:.0f} s): remove it from {MISSES}")
                    failed += 1
                else:
                    print(f"known miss      {name} ({seconds:.0f} s): {misses[name]} | {last}")
                    known += 1
            elif code == 0:
                print(f"pass            {name} ({seconds:.0f} s): {last}")
                passed += 1
            else:
                print(f"FAIL            {name} ({seconds:.0f} s, exit {code}): log {log_path}")
                for line in tail:
                    print(f"                {line}")
                failed += 1
    print(f"suites: {passed} passed, {failed} failed, {known} known misses")
    return 1 if failed or passed + known == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
