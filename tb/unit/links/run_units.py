#!/usr/bin/env python3
# ============================================================================
# run_units.py
# Build and run the link unit testbenches, sum their results
# ============================================================================
"""Each testbench ends with an "N passed, M failed" line. A testbench that
does not build, crashes, times out or prints no such line counts as one
failure."""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
TIME_LIMIT = 900

UNITS = [
    ("hit_rx", ["hit_rx/tb_hit_rx"]),
    ("hit_lock", ["hit_lock/tb_hit_lock"]),
    ("hit_budget", ["hit_budget/tb_hit_budget"]),
    ("hit_train", ["hit_train/tb_hit_train"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+PHASE=0"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+PHASE=800"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+PHASE=1600"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+PHASE=2400"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+PHASE=800", "+REVERSE=200", "+SLIPS=0"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=100", "+STOP=27", "+WINDOWS=120"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=100", "+STOP=28", "+WINDOWS=120"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=100", "+REVERSE=27", "+WINDOWS=120", "+SLIPS=0"]),
    ("hit_slow", ["hit_slow/tb_hit_slow", "+RATE=12.5", "+WINDOWS=40", "+CLEARS=1", "+SLIPS=0"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=0"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=500"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=1000"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=1500"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=2000"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=2500"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=125", "+WINDOWS=60", "+PHASE=3000"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=200", "+WINDOWS=60", "+PHASE=0", "+JITTER=0"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=-200", "+WINDOWS=60", "+PHASE=1500", "+JITTER=0"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=150", "+WINDOWS=60", "+PHASE=1000"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=-150", "+WINDOWS=60", "+PHASE=2500"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=200", "+WINDOWS=60", "+PHASE=0", "+JITTER=0", "+LATELEN=1"]),
    ("hit_slip", ["hit_slow/tb_hit_slow", "+RATE=200", "+WINDOWS=60", "+PHASE=125", "+JITTER=0", "+LATELEN=1"]),
    ("store", ["store/tb_store"]),
    ("calib", ["calib/tb_calib", ROOT]),
    ("sector", ["sector/tb_sector_rx"]),
]

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "links")
    chosen = set(sys.argv[2:])
    passed = 0
    failed = 0
    built = {}
    for target, command in UNITS:
        if chosen and target not in chosen:
            continue
        if target not in built:
            made = subprocess.run(["make", "-s", "-C", HERE, target, f"BUILD={build}"],
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            built[target] = made.returncode == 0
            if not built[target]:
                print(made.stdout[-3000:])
        if not built[target]:
            print(f"FAIL: {target} does not build")
            failed += 1
            continue
        program = [os.path.join(build, command[0])] + command[1:]
        try:
            run = subprocess.run(program, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            print(f"FAIL: {target} timed out after {TIME_LIMIT} s")
            failed += 1
            continue
        lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
        print(f"--- {' '.join([target] + command[1:])}")
        print("\n".join(lines))
        counts = [RESULT.match(line) for line in lines]
        counts = [match for match in counts if match]
        if not counts:
            print(f"FAIL: {target} printed no result line (exit {run.returncode})")
            failed += 1
            continue
        passed += int(counts[-1].group(1))
        failed += int(counts[-1].group(2))
        if run.returncode != 0 and int(counts[-1].group(2)) == 0:
            print(f"FAIL: {target} exited with {run.returncode}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
