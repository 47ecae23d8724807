#!/usr/bin/env python3
# ============================================================================
# drift_sweep.py
# Hit-link receiver drift runs over a grid
# ============================================================================
"""A run passes only when its output ends with "K passed, 0 failed" and it
exits with 0. Any FAIL line, a crash, a time-out or a missing result line
fails it."""

import argparse
import concurrent.futures
import itertools
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BIT_PS = 3125.0
SLIP_BITS = 1.5        # drift that must carry the centre out of the range
LOCK_WINDOWS = 4       # windows before lock, without drift
FEWEST_WINDOWS = 60

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
SUMMARY = re.compile(r"slips (-?\d+), offset ([-\d.]+) taps")


def number_list(text):
    return [float(item) for item in text.split(",") if item]


def phase_list(text):
    if ":" not in text:
        return number_list(text)
    start, stop, step = (float(item) for item in text.split(":"))
    if step <= 0:
        raise argparse.ArgumentTypeError("phase step must be positive")
    count = int(math.floor((stop - start) / step + 1e-9)) + 1
    return [start + step * i for i in range(count)]


def window_or_none(text):
    return None if text == "none" else int(text)


def figure(value):
    return f"{value:g}"


def default_windows(rate):
    if rate == 0:
        return FEWEST_WINDOWS
    return max(FEWEST_WINDOWS, math.ceil(SLIP_BITS * BIT_PS / abs(rate)) + LOCK_WINDOWS)


def plusargs(run, args):
    rate, phase, seed, jitter = run
    windows = args.windows if args.windows else default_windows(rate)
    command = [args.binary, f"+RATE={figure(rate)}", f"+PHASE={figure(phase)}",
               f"+SEED={seed}", f"+JITTER={figure(jitter)}", f"+WINDOWS={windows}"]
    if args.reverse is not None:
        command.append(f"+REVERSE={args.reverse}")
    if args.stop is not None:
        command.append(f"+STOP={args.stop}")
    if args.badtrain:
        command.append(f"+BADTRAIN={args.badtrain}")
    if args.trainlen:
        command.append(f"+TRAINLEN={args.trainlen}")
    if args.late:
        command.append("+LATELEN=1")

    # a slip is required only of a steady drift long enough to force one
    steady = args.reverse is None and args.stop is None
    drift_bits = abs(rate) * (windows - LOCK_WINDOWS) / BIT_PS
    if not (steady and drift_bits >= SLIP_BITS):
        command.append("+SLIPS=0")
    return command


def run_one(run, args):
    command = plusargs(run, args)
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return run, False, "-", "-", [f"time-out after {args.timeout} s"]
    except OSError as error:
        return run, False, "-", "-", [f"no binary ({error.strerror})"]

    lines = [line for line in done.stdout.splitlines() if line and not line.startswith("- ")]
    failures = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL")]
    failures = [re.sub(r" \(.*\)$", "", name) for name in failures]
    result = RESULT.match(lines[-1]) if lines else None
    summary = [SUMMARY.search(line) for line in lines]
    summary = [match for match in summary if match]
    slips = summary[-1].group(1) if summary else "-"
    offset = summary[-1].group(2) if summary else "-"

    if not result:
        failures.append("no result line")
    elif int(result.group(2)) != 0 and not failures:
        failures.append(f"{result.group(2)} failed")
    if done.returncode != 0:
        failures.append(f"exit {done.returncode}")
    passed = bool(result) and int(result.group(2)) == 0 and not failures
    return run, passed, slips, offset, failures


def main():
    parser = argparse.ArgumentParser(description="Drift runs of tb_hit_slow over a grid")
    parser.add_argument("--rates", type=number_list, default=number_list("12.5,50,100,150,200"),
                        help="drift in ps per window, negative for earlier bits")
    parser.add_argument("--phases", type=phase_list, default=phase_list("0:3000:250"),
                        help="start phase in ps, a comma list or start:stop:step")
    parser.add_argument("--seeds", type=lambda text: [int(item) for item in text.split(",")],
                        default=[1, 2, 3])
    parser.add_argument("--jitter", type=number_list, default=number_list("300,0"),
                        help="uniform edge jitter in ps")
    parser.add_argument("--reverse", type=window_or_none, default=None,
                        help="window after which the drift reverses, or none")
    parser.add_argument("--stop", type=window_or_none, default=None,
                        help="window after which the drift stops, or none")
    parser.add_argument("--badtrain", type=int, default=0,
                        help="bad training frames at the start of every fourth window")
    parser.add_argument("--trainlen", type=int, default=0,
                        help="TRAIN_LEN in crossings, by default that of the bench (48)")
    parser.add_argument("--late", action="store_true",
                        help="TRAIN_LEN written only after the receiver has locked")
    parser.add_argument("--windows", type=int, default=0,
                        help="windows per run, by default 1.5 bits of drift and at least 60")
    parser.add_argument("--binary", default=os.path.join(
        os.environ.get("BUILD", os.path.join(ROOT, "build", "links")), "hit_slow", "tb_hit_slow"))
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=900, help="seconds per run")
    args = parser.parse_args()

    grid = list(itertools.product(args.rates, args.phases, args.seeds, args.jitter))
    passed = 0
    failed = 0
    groups = {}
    change = "none"
    if args.reverse is not None:
        change = f"reverse {args.reverse}"
    elif args.stop is not None:
        change = f"stop {args.stop}"

    # rows in grid order
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for run, ok, slips, offset, failures in pool.map(lambda run: run_one(run, args), grid):
            rate, phase, seed, jitter = run
            print(f"rate {rate:7.1f}  phase {phase:6.0f}  seed {seed:3d}  jitter {jitter:4.0f}  "
                  f"{change:11s}  {'PASS' if ok else 'FAIL'}  slips {slips:>2s}  "
                  f"offset {offset:>6s}  {', '.join(failures)}".rstrip(), flush=True)
            group = groups.setdefault((rate, jitter), [0, 0, set()])
            if ok:
                passed += 1
                group[0] += 1
            else:
                failed += 1
                group[1] += 1
                group[2].add(phase)

    # counts by rate and jitter
    for (rate, jitter), (good, bad, phases) in sorted(groups.items()):
        listed = " ".join(figure(phase) for phase in sorted(phases)) or "none"
        print(f"rate {rate:7.1f}  jitter {jitter:4.0f}  {good:3d} passed  {bad:3d} failed  "
              f"failing phases {listed}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
