#!/usr/bin/env python3
# ============================================================================
# sector_sweep.py
# Sector receiver realignment over clock phases and lane lags
# ============================================================================
"""One run of tb_sector_rx per kind, clock phase, idle tag at the release
and jitter seed, each with every arrangement of lanes 1 to 3 that the lags
in ps (--lag-ps) keep within one bit of lane 0. A trial passes
only when its line reports a first word at latency L within its bound and no
wrong word after it. Without jitter the bound is 2,010 crossings. With jitter
it is 2,010 crossings when the default tap samples outside the spread of
every lane's edges, and REALIGN_BOUND_JITTER otherwise (interface 3.3). The
I/O models sample at an instant, so the spread is the jitter alone. A run fails when it crashes, times out, exits
with an error or prints fewer trial lines than asked for."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BOUND = 2010
REALIGN_BOUND_JITTER = 10380
ARRANGEMENTS = 27
KINDS = ("power", "reset", "loss", "clock")

# default tap 64 at 25 ps a tap
BIT_PS = 3125
DEFAULT_TAP_PS = 64 * 25

# A loss or a stop needs an aligned link first. Near the window where the
# default tap samples next to an edge it is aligned at 1,500 ps and the clock
# then moved, elsewhere it is aligned at the trial phase itself.
REFERENCE_PS = 1500
REFERENCE_SPAN = range(1000, 2001)

TRIAL = re.compile(r"^trial (.+) phase (\d+) lags ([-0+]{3}) tag (\d+): (.*)$")
REALIGNED = re.compile(r"^(\d+) crossings, (\d+) wrong after$")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")


def number_list(text):
    phases = set()
    for item in text.split(","):
        if ":" in item:
            start, stop, step = (int(value) for value in item.split(":"))
            if step <= 0:
                raise argparse.ArgumentTypeError("phase step must be positive")
            phases.update(range(start, stop + 1, step))
        elif item:
            phases.add(int(item))
    return sorted(phases)


def phase_list(text):
    phases = number_list(text)
    if any(phase < 0 or phase >= 3125 for phase in phases):
        raise argparse.ArgumentTypeError("phases lie in 0 to 3,124 ps")
    return phases


def kind_list(text):
    kinds = [item for item in text.split(",") if item]
    for kind in kinds:
        if kind not in KINDS:
            raise argparse.ArgumentTypeError(f"kind {kind} is not one of {', '.join(KINDS)}")
    return kinds


def reference(kind, phase):
    if kind == "reset" or phase in REFERENCE_SPAN:
        return REFERENCE_PS
    return phase


def tag_list(text):
    tags = number_list(text)
    if any(tag < 0 or tag > 255 for tag in tags):
        raise argparse.ArgumentTypeError("tags lie in 0 to 255")
    return tags


def seed_list(text):
    seeds = number_list(text)
    if not seeds or any(seed < 0 for seed in seeds):
        raise argparse.ArgumentTypeError("seeds are one or more numbers from 0")
    return seeds


def lag_fractions(text):
    try:
        fractions = [int(item) for item in text.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError("lags are three numbers in ps") from None
    if len(fractions) != 3 or any(abs(fraction) > BIT_PS for fraction in fractions):
        raise argparse.ArgumentTypeError("lags are three numbers of at most 3,125 ps")
    return fractions


def whole_lags(arrangement):
    """Signs of lanes 1 to 3, lane 1 the most significant of three digits."""
    return "".join("-0+"[arrangement // 3 ** (2 - lane) % 3] for lane in range(3))


def lags_in_bit(lags, fractions):
    whole = {"-": -BIT_PS, "0": 0, "+": BIT_PS}
    return all(abs(whole[sign] + fraction) <= BIT_PS for sign, fraction in zip(lags, fractions))


def default_tap_clearance(phase, lags, fractions):
    """Distance from the default tap's sampling point to the nearest nominal
    edge of any lane, lane 0 included."""
    whole = {"-": -BIT_PS, "0": 0, "+": BIT_PS}
    clearance = BIT_PS
    for lag in [0] + [whole[sign] + fraction for sign, fraction in zip(lags, fractions)]:
        offset = (phase - DEFAULT_TAP_PS - lag) % BIT_PS
        clearance = min(clearance, offset, BIT_PS - offset)
    return clearance


def trial_bound(phase, lags, args):
    if args.jitter == 0:
        return BOUND
    clear = default_tap_clearance(phase, lags, args.lag_ps) > args.jitter
    return BOUND if clear else args.bound_jitter


def run_one(kind, phase, tag, seed, args):
    command = [args.binary, "+SECTOR_SWEEP", f"+KIND={kind}", f"+CLOCK_PHASE={phase}",
               f"+REFERENCE={reference(kind, phase)}", f"+TAG={tag}", f"+LIMIT={args.limit}",
               f"+SETUP_LIMIT={args.setup_limit}"]
    if args.jitter:
        command += [f"+JITTER={args.jitter}", f"+JITTER_SEED={seed}", f"+JITTER_LANES={args.jitter_lanes}"]
    if any(args.lag_ps):
        command.append("+LAG_PS=" + ",".join(str(fraction) for fraction in args.lag_ps))
    expected = sum(1 for arrangement in range(ARRANGEMENTS)
                   if lags_in_bit(whole_lags(arrangement), args.lag_ps))
    if args.arrangement is not None:
        command.append(f"+ARRANGEMENT={args.arrangement}")
        expected = 1
    problems = []
    trials = []
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return kind, phase, tag, seed, trials, [f"time-out after {args.timeout} s"]
    except OSError as error:
        return kind, phase, tag, seed, trials, [f"no binary ({error.strerror})"]

    lines = [line for line in done.stdout.splitlines() if line and not line.startswith("- ")]
    for line in lines:
        match = TRIAL.match(line)
        if not match:
            continue
        text = match.group(5)
        lags = match.group(3)
        bound = trial_bound(phase, lags, args)
        realigned = REALIGNED.match(text)
        crossings = int(realigned.group(1)) if realigned else None
        good = bool(realigned) and crossings <= bound and realigned.group(2) == "0"
        trials.append((lags, crossings, good, text, bound))
    result = RESULT.match(lines[-1]) if lines else None
    if len(trials) != expected:
        problems.append(f"{len(trials)} trial lines of {expected}")
    if not result:
        problems.append("no result line")
    if done.returncode != 0:
        problems.append(f"exit {done.returncode}")
    return kind, phase, tag, seed, trials, problems


def main():
    parser = argparse.ArgumentParser(description="Realignment trials of tb_sector_rx over a grid")
    parser.add_argument("--kinds", type=kind_list, default=kind_list("power,reset"),
                        help="power, reset, loss, clock")
    parser.add_argument("--phases", type=phase_list, default=phase_list("0:3100:25,1500:1662:6"),
                        help="clock phases in ps, comma list of values or start:stop:step")
    parser.add_argument("--tags", type=tag_list, default=tag_list("0"),
                        help="tag of the idle word at the release, loss or return")
    parser.add_argument("--arrangement", type=int, choices=range(ARRANGEMENTS), default=None,
                        help="one arrangement of lanes 1 to 3 instead of all 27")
    parser.add_argument("--jitter", type=int, default=0, help="jitter of every lane edge, +- ps")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1"),
                        help="jitter seeds, one run each")
    parser.add_argument("--jitter-lanes", choices=("shared", "independent"), default="shared",
                        help="one draw for all lanes or one per lane")
    parser.add_argument("--lag-ps", type=lag_fractions, default=[0, 0, 0],
                        help="lags of lanes 1 to 3 in ps added to the whole bits")
    parser.add_argument("--bound-jitter", type=int, default=REALIGN_BOUND_JITTER,
                        help="crossings allowed with jitter when the default tap is not clear")
    parser.add_argument("--limit", type=int, default=2500, help="crossings watched per trial")
    parser.add_argument("--setup-limit", type=int, default=4000,
                        help="crossings allowed to align at the reference phase")
    parser.add_argument("--binary", default=os.path.join(
        os.environ.get("BUILD", os.path.join(ROOT, "build", "links")), "sector", "tb_sector_rx"))
    parser.add_argument("--report", default=None, help="file for every trial line")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    args = parser.parse_args()
    if not 0 <= args.jitter <= 1000:
        parser.error("jitter lies in 0 to 1,000 ps")
    if args.jitter == 0:
        args.seeds = args.seeds[:1]
    if args.arrangement is None and not any(lags_in_bit(whole_lags(arrangement), args.lag_ps)
                                            for arrangement in range(ARRANGEMENTS)):
        parser.error("no arrangement keeps every lane within one bit of lane 0")

    runs = [(kind, phase, tag, seed) for kind in args.kinds for phase in args.phases for tag in args.tags
            for seed in args.seeds]
    report = open(args.report, "w") if args.report else None
    passed = 0
    failed = 0
    summary = {kind: {"trials": 0, "failed": 0, "most": -1, "most_clear": -1, "never": 0, "phases": set()}
               for kind in args.kinds}
    begin = time.time()

    # rows in grid order
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda run: run_one(*run, args), runs)
        for kind, phase, tag, seed, trials, problems in results:
            group = summary[kind]
            worst = -1
            bad = 0
            where = f"{kind:5s}  phase {phase:4d}  tag {tag:3d}"
            if args.jitter:
                where += f"  seed {seed:3d}"
            for lags, crossings, good, text, bound in trials:
                verdict = "PASS" if good else "FAIL"
                line = f"{where}  lags {lags}  bound {bound:5d}  {verdict}  {text}"
                if report:
                    report.write(line + "\n")
                if not good:
                    print(line, flush=True)
                    bad += 1
                if crossings is None:
                    group["never"] += 1
                else:
                    worst = max(worst, crossings)
                    if bound == BOUND:
                        group["most_clear"] = max(group["most_clear"], crossings)
            for problem in problems:
                line = f"{where}  FAIL  {problem}"
                print(line, flush=True)
                if report:
                    report.write(line + "\n")
                bad += 1
            if report:
                report.write(f"{where}  {len(trials)} trials  most {worst}  {bad} failed\n")
            group["trials"] += len(trials)
            group["most"] = max(group["most"], worst)
            passed += sum(1 for trial in trials if trial[2])
            failed += bad
            group["failed"] += bad
            if bad:
                group["phases"].add(phase)

    # counts by kind
    for kind, group in summary.items():
        listed = " ".join(str(phase) for phase in sorted(group["phases"])) or "none"
        clear = f"most {group['most_clear']} with the default tap clear  " if args.jitter else ""
        print(f"{kind:5s}  {group['trials']} trials  most {group['most']} crossings when realigned  {clear}"
              f"{group['never']} not realigned within {args.limit}  {group['failed']} failed  "
              f"failing phases {listed}")
    print(f"{len(runs)} runs in {time.time() - begin:.0f} s with {args.jobs} jobs")
    print(f"{passed} passed, {failed} failed")
    if report:
        report.close()
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
