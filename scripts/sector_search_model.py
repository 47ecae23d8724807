#!/usr/bin/env python3
# ============================================================================
# sector_search_model.py
# Word-level model of the sector word and lane search
# ============================================================================
"""Usage: sector_search_model.py [--check WORDS] [--check-cycles CYCLES] [--settle WORDS]
                              [--case PHASE:LAGS:TAG [--verbose]] [--poly HEX] [--order DIGITS]
                              [--no-proof] [--limit WORDS]

Runs the SEARCH state of rtl/links/sf_sector_rx.sv word by word on a clean
stream of idle words, sampled exactly, from its first hypothesis (lead index
0, write parity 0, lane skews 0, good_run 0) to the pass, for every case:

  phase  0 to 7, lane 0 starts a word this many samples after the oldest
         sample of the group delivered in a cycle with word_cycle 0
  lags   27, each of lanes 1 to 3 one bit ahead of lane 0 (-), level (0) or
         one bit behind (+), written for lanes 1 to 3
  tag    0 to 255, the tag of the word whose first bit on lane 0 lies in the
         eight samples before the group of the first write

It counts the judged words up to and including the fourth good proved word,
and the sl_clk cycles from the first write to the end of that word's strobe,
where the pass is decided. Every pass is checked against the alignment that
cuts the sent word.

--check WORDS          exit 1 unless the most judged words are WORDS, every
                       case passes and none passes at a wrong alignment
--check-cycles CYCLES  the same for the most sl_clk cycles
--settle WORDS         words written before the first judged word
--case                 trace one case, for example --case 4:++0:17
--poly, --order        plant a wrong receiver CRC polynomial (the idle words
                       keep 0x07) or hypothesis order; the order lists the
                       digits from fastest to slowest (RTL:
                       skew3,skew2,skew1,parity,lead)
--no-proof             plant the loss of the proof rule, so lane bytes of all
                       zeros or all ones count towards a pass
"""

import argparse
import sys
import time

LANES = 4
LEADS = 5
SKEWS = 3
DIGITS_RTL = "skew3,skew2,skew1,parity,lead"
DIGIT_RANGE = {"skew3": SKEWS, "skew2": SKEWS, "skew1": SKEWS, "parity": 2, "lead": LEADS}
HYPOTHESES = LEADS * 2 * SKEWS ** 3


# ============================================================================
# Idle words
# ============================================================================
def crc_table(poly):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = ((value << 1) ^ poly) & 0xFF if value & 0x80 else (value << 1) & 0xFF
        table.append(value)
    return table


INTERFACE_CRC = crc_table(0x07)


def idle_word(tag):
    upper = (tag & 0xFF) << 14 | (~tag & 0xFF) << 6 | (-22 & 0x3F)
    value = 0
    for shift in (16, 8, 0):
        value = INTERFACE_CRC[value ^ (upper >> shift & 0xFF)]
    return upper << 8 | value


# ============================================================================
# Hypothesis order
# ============================================================================
# The RTL steps lane 3's skew fastest, then lanes 2 and 1, then the write
# parity, and the lead index when the parity returns to 0, wrapping 4 to 0.
def hypothesis_order(digits):
    names = digits.split(",")
    if sorted(names) != sorted(DIGIT_RANGE):
        raise SystemExit(f"sector_search_model: order must list {DIGITS_RTL} once each")
    state = dict.fromkeys(names, 0)
    order = []
    for _ in range(HYPOTHESES):
        order.append((state["lead"], state["parity"], state["skew1"], state["skew2"], state["skew3"]))
        for name in names:
            state[name] += 1
            if state[name] < DIGIT_RANGE[name]:
                break
            state[name] = 0
    return order


def hypothesis_text(hypothesis):
    lead, parity, *skews = hypothesis
    return f"lead {lead} parity {parity} skews {''.join(map(str, skews))}"


def lag_text(lags):
    return "".join("+" if lag > 0 else "-" if lag < 0 else "0" for lag in lags[1:])


def parse_lags(text):
    if len(text) != 3 or any(sign not in "+-0" for sign in text):
        raise SystemExit(f"sector_search_model: lags '{text}' must be three of + - 0")
    return (0,) + tuple({"+": 1, "-": -1, "0": 0}[sign] for sign in text)


# ============================================================================
# Alignment of one case
# ============================================================================
# Cycle n shows lane samples 4n - 9 to 4n + 3 in window[12:0], the newest in
# bit 0, so a cut at index i has its first bit at sample 4n - 4 - i. Word 0
# starts on lane 0 at sample phase - 8, on lane k lag[k] samples later.
def true_alignments(phase, lags):
    found = set()
    for lead in range(LEADS):
        for parity in range(2):
            if (4 * parity - 4 - lead - phase) % 8:
                continue
            skews = tuple(1 - lag for lag in lags[1:])
            if all(0 <= lead + skew - 1 <= 5 for skew in skews):
                found.add((lead, parity) + skews)
    return found


class Case:
    def __init__(self, phase, lags, tag, lane_bytes):
        self.starts = [phase - 8 + lag for lag in lags]
        self.tag = tag
        self.lane_bytes = lane_bytes

    # lane byte whose last bit is sample last, the older bits first
    def byte(self, lane, last):
        offset = last - self.starts[lane]
        word, bit = offset >> 3, offset & 7
        table = self.lane_bytes[lane]
        current = table[(self.tag + word) & 0xFF]
        if bit == 7:
            return current
        previous = table[(self.tag + word - 1) & 0xFF]
        return (previous << (bit + 1) | current >> (7 - bit)) & 0xFF

    def cut(self, cycle, hypothesis):
        lead, _, *skews = hypothesis
        indices = [lead] + [lead + skew - 1 for skew in skews]
        return [0 if not 0 <= index <= 5 else self.byte(lane, 4 * cycle + 3 - index)
                for lane, index in enumerate(indices)]


# ============================================================================
# Search of one case
# ============================================================================
def search(case, order, crc, settle, limit, proof_rule=True, trace=None):
    position = 0
    hypothesis = order[0]
    cycle = 0
    good_run = 0
    judged = 0
    written = 0
    while judged < limit:
        cut = case.cut(cycle, hypothesis)
        written += 1
        if written <= settle:
            cycle += 2
            continue
        judged += 1
        good = crc[crc[crc[cut[0]] ^ cut[1]] ^ cut[2]] == cut[3]
        proof = good and (not proof_rule or all(0 < byte < 0xFF for byte in cut))
        if trace is not None:
            trace.append((judged, cycle, hypothesis, cut, good, proof))
        if good and not proof:
            cycle += 2
        elif good:
            good_run += 1
            if good_run == 4:
                return judged, cycle + 1, hypothesis, position, cut
            cycle += 2
        else:
            good_run = 0
            position = (position + 1) % len(order)
            parity = hypothesis[1]
            hypothesis = order[position]
            cycle += 2 if hypothesis[1] == parity else 3
    return None


def sent(cut):
    word = int.from_bytes(bytes(cut), "big")
    return word == idle_word(word >> 22 & 0xFF)


# A search that fails everywhere runs each case to the limit, so the run
# stops after GIVE_UP such cases.
GIVE_UP = 100


def run_all(order, crc, settle, limit, proof_rule):
    lane_bytes = [[idle_word(tag) >> (24 - 8 * lane) & 0xFF for tag in range(256)] for lane in range(LANES)]
    results = []
    failures = []
    wrong = []
    for phase in range(8):
        for arrangement in range(27):
            lags = (0, arrangement // 9 - 1, arrangement // 3 % 3 - 1, arrangement % 3 - 1)
            truth = true_alignments(phase, lags)
            for tag in range(256):
                case = Case(phase, lags, tag, lane_bytes)
                outcome = search(case, order, crc, settle, limit, proof_rule)
                if outcome is None:
                    failures.append((phase, lags, tag))
                    if len(failures) >= GIVE_UP:
                        return results, failures, wrong
                    continue
                judged, strobe, hypothesis, position, cut = outcome
                if hypothesis not in truth or not sent(cut):
                    wrong.append((phase, lags, tag, hypothesis, cut))
                results.append((judged, strobe, phase, lags, tag, hypothesis, position))
    return results, failures, wrong


# ============================================================================
# Reports
# ============================================================================
def report_case(arguments, order, crc):
    fields = arguments.case.split(":")
    if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
        raise SystemExit(f"sector_search_model: case '{arguments.case}' must be PHASE:LAGS:TAG")
    phase, lags, tag = int(fields[0]), parse_lags(fields[1]), int(fields[2])
    if not 0 <= phase < 8 or not 0 <= tag < 256:
        raise SystemExit("sector_search_model: phase must be 0 to 7 and tag 0 to 255")
    lane_bytes = [[idle_word(t) >> (24 - 8 * lane) & 0xFF for t in range(256)] for lane in range(LANES)]
    trace = []
    outcome = search(Case(phase, lags, tag, lane_bytes), order, crc, arguments.settle, arguments.limit,
                     not arguments.no_proof, trace)
    truth = true_alignments(phase, lags)
    for judged, cycle, hypothesis, cut, good, proof in trace:
        if arguments.verbose or judged <= 3 or judged > len(trace) - 6:
            verdict = "proof" if proof else "good" if good else "crc error"
            print(f"word {judged:4d} cycle {cycle:4d} {hypothesis_text(hypothesis)} "
                  f"cut {''.join(f'{byte:02x}' for byte in cut)} {verdict}")
    print(f"true alignment: {', '.join(hypothesis_text(h) for h in sorted(truth)) or 'none'}")
    if outcome is None:
        print(f"phase {phase} lags {lag_text(lags)} tag {tag}: no pass in {arguments.limit} words")
        return 1
    judged, strobe, hypothesis, position, cut = outcome
    print(f"phase {phase} lags {lag_text(lags)} tag {tag}: pass at word {judged}, strobe of cycle {strobe}, "
          f"hypothesis {position} ({hypothesis_text(hypothesis)}), "
          f"{'true' if hypothesis in truth and sent(cut) else 'WRONG'} alignment")
    return 0 if hypothesis in truth and sent(cut) else 1


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][len("Usage: "):],
                                     description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", type=int)
    parser.add_argument("--check-cycles", type=int)
    parser.add_argument("--settle", type=int, default=0)
    parser.add_argument("--case")
    parser.add_argument("--poly", default="07")
    parser.add_argument("--order", default=DIGITS_RTL)
    parser.add_argument("--limit", type=int, default=4 * HYPOTHESES)
    parser.add_argument("--no-proof", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    try:
        poly = int(arguments.poly, 16)
    except ValueError:
        raise SystemExit(f"sector_search_model: bad polynomial '{arguments.poly}'")
    if not 0 < poly < 0x100 or arguments.settle < 0 or arguments.limit <= 0:
        raise SystemExit("sector_search_model: polynomial must be 01 to FF, settle and limit positive")
    crc = crc_table(poly)
    order = hypothesis_order(arguments.order)

    if idle_word(0) != 0x003FEAA2:
        raise SystemExit("sector_search_model: idle word of tag 0 differs from the interface")

    if arguments.case:
        return report_case(arguments, order, crc)

    started = time.monotonic()
    results, failures, wrong = run_all(order, crc, arguments.settle, arguments.limit, not arguments.no_proof)
    elapsed = time.monotonic() - started

    print(f"polynomial 0x{poly:02x}, order {arguments.order}, settle {arguments.settle} words"
          f"{', no proof rule' if arguments.no_proof else ''}")
    print(f"cases: {len(results) + len(failures)} of 55296 (8 phases, 27 lags, 256 tags), {elapsed:.1f} s")
    for phase, lags, tag in failures[:10]:
        print(f"no pass within {arguments.limit} words: phase {phase} lags {lag_text(lags)} tag {tag}")
    for phase, lags, tag, hypothesis, cut in wrong[:10]:
        print(f"wrong alignment: phase {phase} lags {lag_text(lags)} tag {tag} at {hypothesis_text(hypothesis)}, "
              f"cut {''.join(f'{byte:02x}' for byte in cut)}")
    if len(failures) >= GIVE_UP:
        print(f"stopped after {len(failures)} cases without a pass")
    print(f"no pass: {len(failures)}, wrong alignment: {len(wrong)}")
    if not results:
        print("FAIL: no case passed")
        return 1

    most = max(row[0] for row in results)
    most_cycles = max(row[1] for row in results)
    worst = [row for row in results if row[0] == most]
    print(f"most judged words: {most} in {len(worst)} cases")
    for judged, strobe, phase, lags, tag, hypothesis, position in worst[:12]:
        print(f"  phase {phase} lags {lag_text(lags)} tag {tag:3d}: strobe of cycle {strobe}, "
              f"hypothesis {position} ({hypothesis_text(hypothesis)})")
    # the pass is decided at the end of the strobe, settle words included
    slowest = next(row for row in results if row[1] == most_cycles)
    print(f"most sl_clk cycles from the first write to the decision: {most_cycles + 1} "
          f"({(most_cycles + 1) / 2:.1f} crossings), phase {slowest[2]} lags {lag_text(slowest[3])} "
          f"tag {slowest[4]}")
    last = max(row[6] for row in results)
    print(f"latest hypothesis passed: {last} of {HYPOTHESES}")
    extra = max(row[0] - row[6] - 4 for row in results)
    print(f"most words beyond one per failed hypothesis and four to pass: {extra}")

    if arguments.check is not None or arguments.check_cycles is not None:
        if failures or wrong:
            print(f"FAIL: {len(failures)} cases without a pass, {len(wrong)} at a wrong alignment")
            return 1
        if arguments.check is not None and most != arguments.check:
            print(f"FAIL: most judged words {most}, expected {arguments.check}")
            return 1
        if arguments.check_cycles is not None and most_cycles + 1 != arguments.check_cycles:
            print(f"FAIL: most sl_clk cycles {most_cycles + 1}, expected {arguments.check_cycles}")
            return 1
        print("PASS: every case passes at its true alignment, maximum as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
