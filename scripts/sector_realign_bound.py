#!/usr/bin/env python3
# ============================================================================
# sector_realign_bound.py
# Realignment bound of the sector link, in crossings
# ============================================================================
"""Usage: sector_realign_bound.py [--rtl FILE] [--check CROSSINGS] [--check-first CROSSINGS]

Derives the longest realignment of the sector receiver on a clean stream of
idle words from the parameters of rtl/links/sf_sector_rx.sv, counted in
crossings (one judged word, one settle word or one tap move each), and
prints the derivation. The search figures are those of
scripts/sector_search_model.py. Every scan end that the RTL can reach is
enumerated, and every judged tap of a scan is taken to need a second word
(a first word failed and the next passed), so the scan figures are the
longest a lane can take.

--check CROSSINGS        exit 1 unless the bound is at most CROSSINGS
--check-first CROSSINGS  the same for the bound when the first search tap
                         is clear of every lane's edges
"""

import argparse
import math
import re
import sys

# word-level model of the search (scripts/sector_search_model.py)
SEARCH_FIRST = 283.5   # from the first sl_clk cycle out of reset, zero word included
SEARCH_SETTLED = 285.5  # from the first of 3 settle words after a move
HYPOTHESES_PER_TOGGLE = 27  # hypotheses between two write-parity toggles

TAP_LAST = 127
RESET_RELEASE = 4      # loss to the release of the sector-domain reset
ALIGNED_FLAG = 3       # aligned flag to CLOCK_STATUS
NO_PROOF_PER_256 = 5   # idle tags whose word holds a lane byte of 0x00 or 0xFF


def fail(message):
    print(f"sector_realign_bound: {message}")
    sys.exit(2)


def read_parameters(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for name in ("DELAY_DEFAULT", "SEARCH_SPACING", "SEARCH_WORDS", "CONFIRM_WORDS", "CHECK_WORDS",
                 "SCAN_STEP", "SETTLE_WORDS"):
        match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", text)
        if not match:
            fail(f"parameter {name} not found in {path}")
        values[name] = int(match.group(1))
    return values


def search_taps(p):
    taps = []
    for entry in range(5):
        sign = 1 if entry % 2 == 1 else -1
        taps.append(p["DELAY_DEFAULT"] + p["SEARCH_SPACING"] * ((entry + 1) // 2) * sign)
    if min(taps) < 0 or max(taps) > TAP_LAST:
        fail(f"search taps {taps} leave the delay range")
    return taps


# ============================================================================
# Scan of one lane
# ============================================================================
def scan_lane(tap, p):
    """Longest scan of one lane from search tap, first judged word included."""
    step = p["SCAN_STEP"]
    settle = p["SETTLE_WORDS"]
    longest = 0
    worst = None
    floor_moves = tap // step
    judge = 2
    for down_moves in range(1, floor_moves + 1):
        edge_low = tap - step * down_moves
        time = judge + down_moves * (step + settle + judge)

        # walk back to one step above the search tap
        start = tap + step
        time += (start - edge_low) + settle + judge

        limit = TAP_LAST if edge_low >= 4 else edge_low + 124
        up_ends = [start]
        position = start
        while position < limit:
            position = min(position + step, limit)
            up_ends.append(position)
        for end in up_ends:
            up_time = 0
            position = start
            while position < end:
                target = min(position + step, limit)
                up_time += (target - position) + settle + judge
                position = target
            middle = (edge_low + end) // 2
            total = time + up_time + (end - middle) + 1
            if total > longest:
                longest = total
                worst = (edge_low, end, middle)
    return longest, worst


# ============================================================================
# Attempts
# ============================================================================
def scans(tap, p):
    lane, worst = scan_lane(tap, p)
    return lane + 3 * (p["SETTLE_WORDS"] + lane), lane, worst


def budget_crossings(p):
    toggles = math.ceil(p["SEARCH_WORDS"] / HYPOTHESES_PER_TOGGLE)
    return p["SEARCH_WORDS"] + toggles / 2


def main():
    parser = argparse.ArgumentParser(add_help=True)
    parser.add_argument("--rtl", default="rtl/links/sf_sector_rx.sv")
    parser.add_argument("--check", type=int)
    parser.add_argument("--check-first", type=int)
    args = parser.parse_args()

    p = read_parameters(args.rtl)
    taps = search_taps(p)
    settle = p["SETTLE_WORDS"]
    verify = settle + p["CHECK_WORDS"]
    confirm = p["CONFIRM_WORDS"]
    budget = budget_crossings(p)

    rows = []
    rows.append(("loss to the release of the sector-domain reset", RESET_RELEASE))

    # first tap clear: the attempt at the default tap passes
    scan_total, lane, worst = scans(taps[0], p)
    first = RESET_RELEASE + SEARCH_FIRST + confirm + scan_total + verify + ALIGNED_FLAG
    first_holds = NO_PROOF_PER_256 * math.ceil(first / 256)
    first += first_holds

    # every tap but the last fails at its longest, the last passes
    total = RESET_RELEASE
    for index, tap in enumerate(taps):
        scan_total, lane, worst = scans(tap, p)
        last = index == len(taps) - 1
        if index == 0:
            move = 1 / 2  # zero word after the reset
        else:
            move = 1 + abs(tap - p["DELAY_DEFAULT"]) + 1 + settle
        search = (SEARCH_SETTLED - settle if index else SEARCH_FIRST - 0.5) if last else budget
        attempt = move + search + confirm + scan_total + verify
        total += attempt
        kind = "passes" if last else "fails in its check"
        rows.append((f"tap {tap} {kind}: move {move:g}, search {search:g}, confirm {confirm}, lane scan {lane} "
                     f"(edge {worst[0]}, end {worst[1]}, middle {worst[2]}), four lanes {scan_total}, "
                     f"check {verify}", attempt))
    rows.append(("aligned flag to CLOCK_STATUS", ALIGNED_FLAG))
    total += ALIGNED_FLAG
    holds = NO_PROOF_PER_256 * math.ceil((total + NO_PROOF_PER_256 * math.ceil(total / 256)) / 256)
    rows.append((f"words without proof, {NO_PROOF_PER_256} in 256", holds))
    total += holds

    print(f"search taps {taps}, budget {p['SEARCH_WORDS']} words ({budget:g} crossings)")
    for text, value in rows:
        print(f"  {value:8.1f}  {text}")
    bound = math.ceil(total)
    first_bound = math.ceil(first)
    print(f"bound {bound} crossings; {first_bound} when tap {taps[0]} is clear of every lane's edges")

    status = 0
    if args.check is not None and bound > args.check:
        print(f"FAIL: bound {bound} exceeds {args.check}")
        status = 1
    if args.check_first is not None and first_bound > args.check_first:
        print(f"FAIL: first-tap bound {first_bound} exceeds {args.check_first}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
