#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Bound every routed clock-domain crossing by its window
# ============================================================================
"""Usage: check_crossings.py RUN_DIR

nextpnr times no transfer between two PLL or CLKDIVF outputs, but its report
still lists the worst routed path of every pair of clocks. Each such path
must belong to a crossing of flow/crossings.tsv and fit the smallest window
listed for its pair. A pair with a window and no reported path also fails,
since nothing then bounds it. A pair whose rows all have the window none
carries no register path that nextpnr times.
"""

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def table(name, fields):
    rows = []
    path = os.environ.get(name.split(".")[0].upper() + "_TSV", os.path.join(ROOT, "flow", name))
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        row = line.rstrip("\n").split("\t")
        if len(row) != fields:
            sys.exit(f"check_crossings: {path}:{number}: expected {fields} tab-separated fields")
        rows.append(row)
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    report_path = os.path.join(sys.argv[1], "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"check_crossings: missing {report_path}")
    report = json.load(open(report_path))
    if "critical_paths" not in report:
        sys.exit("check_crossings: report has no critical_paths section")

    clocks = [(row[0], re.compile(row[1])) for row in table("clocks.tsv", 4)]
    windows, unbounded = {}, set()
    for source, destination, window, *_ in table("crossings.tsv", 6):
        key = (source, destination)
        if window == "none":
            unbounded.add(key)
        else:
            windows[key] = min(float(window), windows.get(key, float("inf")))

    def domain_of(clock):
        net = re.sub(r"^(posedge|negedge) ", "", clock)
        matches = [domain for domain, pattern in clocks if pattern.search(net)]
        if len(matches) != 1:
            raise SystemExit(f"check_crossings: clock {clock} matches {len(matches)} domains")
        return matches[0]

    problems = []
    seen = set()
    print(f"{'from':12s} {'to':12s} {'delay':>7s} {'window':>7s}")
    for path in report["critical_paths"]:
        source, destination = path["from"], path["to"]
        if "<async>" in (source, destination):
            continue
        source_domain, destination_domain = domain_of(source), domain_of(destination)
        if source_domain == destination_domain:
            continue
        key = (source_domain, destination_domain)
        delay = sum(step["delay"] for step in path["path"])
        window = windows.get(key)
        if window is None and key in unbounded:
            print(f"{source_domain:12s} {destination_domain:12s} {delay:7.2f}  no window")
            continue
        seen.add(key)
        if window is None:
            problems.append(f"unlisted crossing {source_domain} -> {destination_domain}, {delay:.2f} ns")
            print(f"{source_domain:12s} {destination_domain:12s} {delay:7.2f}  unlisted")
            continue
        status = "ok" if delay <= window else "TOO LONG"
        print(f"{source_domain:12s} {destination_domain:12s} {delay:7.2f} {window:7.2f}  {status}")
        if delay > window:
            problems.append(f"{source_domain} -> {destination_domain}: {delay:.2f} ns > {window:.2f} ns")
    for key in sorted(windows):
        if key not in seen:
            problems.append(f"listed crossing {key[0]} -> {key[1]} has no routed path in the report")

    for problem in problems:
        print("  " + problem)
    bounded = len([key for key in seen if key in windows])
    print(f"check_crossings: {bounded} crossings bounded, {len(problems)} problems")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
