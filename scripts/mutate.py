#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Plant faults in copies of the design and check they are caught
# ============================================================================
"""Usage:
  mutate.py draw --seed N [--count K]   draw K new rows into tests/mutants.tsv
  mutate.py run [ID ...]                run every row (or the named ones)
  mutate.py prune                       remove the rows whose line is gone, renumber moved ones
  mutate.py probe [ID ...]              run the written faults of tests/cases/fault_probes.tsv

A row names a file, a line, the operator applied and the check that must
fail on the faulty copy. Rows are only added by draws. A row leaves the table
only when its line is gone (prune) or its copy does not build. The probe
table holds faults written by hand in the same columns, run outside CI.
"""

import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
PROBES = os.path.join(ROOT, "tests", "cases", "fault_probes.tsv")
EQUIVALENT = os.path.join(ROOT, "tests", "mutants_equivalent.tsv")
WORK = os.path.join(ROOT, "build", "mutants")

# ----------------------------------------------------------------------------
# Fixed operator list
# ----------------------------------------------------------------------------
# name, pattern, replacement, file kinds it applies to
OPERATORS = [
    ("eq-to-ne",       r"==",                 "!=",            "rtl"),
    ("ne-to-eq",       r"!=",                 "==",            "rtl"),
    ("lt-to-le",       r"(?<![<=])<(?![<=])", "<=",            "rtl"),
    ("plus-to-minus",  r"(?<=\w) \+ (?=\w)",  " - ",           "rtl"),
    ("minus-to-plus",  r"(?<=\w) - (?=\w)",   " + ",           "rtl"),
    ("and-to-or",      r" & ",                " | ",           "rtl"),
    ("or-to-and",      r" \| ",               " & ",           "rtl"),
    ("one-to-zero",    r"1'b1",               "1'b0",          "rtl"),
    ("zero-to-one",    r"1'b0",               "1'b1",          "rtl"),
    ("shift-plus-one", r">>> (\d+)",          None,            "rtl"),
    ("site-swap",      r'SITE "([A-Z]+)(\d+)"', None,          "lpf"),
    ("lvds-to-cmos",   r"IO_TYPE=LVDS\b",     "IO_TYPE=LVCMOS25", "lpf"),
    ("freq-halve",     r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHZ", None, "lpf"),
]

# files faults are drawn from, with the check that must catch a fault there
TARGETS = [
    ("rtl/finder",            "rtl", "make -C tb/unit/finder"),
    ("rtl/core/sf_framer.sv", "rtl", "make -C tb/unit/core"),
    ("rtl/core/sf_seed.sv",   "rtl", "make -C tb/unit/core"),
    ("rtl/links",             "rtl", "make -C tb/unit/links"),
    ("constraints/boulia_sf.lpf", "lpf",
     "python3 scripts/check_pins.py constraints/boulia_sf.lpf"),
]


def apply_operator(operator, line):
    name, pattern, replacement, _ = operator
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "shift-plus-one":
        value = int(match.group(1)) + 1
        return line[:match.start()] + f">>> {value}" + line[match.end():]
    if name == "site-swap":
        letters, number = match.group(1), int(match.group(2))
        return line[:match.start()] + f'SITE "{letters}{number + 1}"' + line[match.end():]
    if name == "freq-halve":
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    return line[:match.start()] + replacement + line[match.end():]


def code_part(line, kind):
    marker = "//" if kind == "rtl" else "#"
    return line.split(marker, 1)[0]


def files_of(target):
    path = os.path.join(ROOT, target)
    if os.path.isfile(path):
        return [target]
    found = []
    for folder, _, names in os.walk(path):
        for name in sorted(names):
            if name.endswith(".sv"):
                found.append(os.path.relpath(os.path.join(folder, name), ROOT))
    return sorted(found)


def read_table(table=TABLE):
    rows = []
    if os.path.exists(table):
        for line in open(table):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"mutate: bad row in {table}: {line!r}")
            rows.append(fields)
    return rows


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
def draw(seed, count):
    rows = read_table()
    generator = random.Random(seed)
    # identifiers are never reused, also after a prune
    used = [int(row[0][1:]) for row in rows]
    if os.path.exists(TABLE + ".retired"):
        used += [int(line.split("\t")[0][1:]) for line in open(TABLE + ".retired") if line.strip()]
    next_id = max(used, default=0) + 1
    added = []
    targets = list(TARGETS)
    generator.shuffle(targets)
    # a constraint fault first while the table has none
    if not any(row[1].endswith(".lpf") for row in rows):
        targets.sort(key=lambda target: target[1] != "lpf")
    for target, kind, check in targets:
        if len(added) >= count:
            break
        candidates = []
        for path in files_of(target):
            for number, line in enumerate(open(os.path.join(ROOT, path)), start=1):
                line = line.rstrip("\n")
                code = code_part(line, kind)
                for operator in OPERATORS:
                    if operator[3] != kind:
                        continue
                    mutated = apply_operator(operator, code)
                    if mutated is not None and mutated != code:
                        candidates.append((path, number, operator[0], line,
                                           mutated + line[len(code):]))
        if not candidates:
            continue
        path, number, name, original, mutated = generator.choice(candidates)
        row = [f"M{next_id}", path, str(number), name, original, mutated, check]
        next_id += 1
        added.append(row)

    with open(TABLE, "a") as handle:
        if not rows:
            handle.write("# id\tfile\tline\toperator\toriginal\tmutated\tcheck\n")
        for row in added:
            handle.write("\t".join(row) + "\n")
    for row in added:
        print("drawn", row[0], row[1], row[2], row[3])


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns("build", ".git")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def locate(lines, number, original):
    # a line that moved keeps its row when its text is still unique
    index = int(number) - 1
    if index < len(lines) and lines[index] == original:
        return index
    matches = [position for position, line in enumerate(lines) if line == original]
    return matches[0] if len(matches) == 1 else None


def run(selected, table=TABLE):
    drawn = table == TABLE
    rows = read_table(table)
    if not rows:
        sys.exit(f"mutate: no rows in {os.path.relpath(table, ROOT)}")
    caught = 0
    escaped = []
    gone = []
    live = []
    equivalent = {}
    if drawn and os.path.exists(EQUIVALENT):
        for line in open(EQUIVALENT):
            if line.strip() and not line.startswith("#"):
                identifier, reason = line.rstrip("\n").split("\t", 1)
                equivalent[identifier] = reason
    # A check that already fails on the unchanged design catches every fault
    # and proves nothing, so each check runs once on a clean copy first.
    checks = sorted({row[6] for row in rows
                     if (not selected or row[0] in selected) and row[0] not in equivalent})
    for number, check in enumerate(checks):
        copy = os.path.join(WORK, "baseline")
        copy_tree(copy)
        start = time.time()
        result = subprocess.run(check, shell=True, cwd=copy,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(os.path.join(WORK, f"baseline_{number}.log"), "wb") as handle:
            handle.write(result.stdout)
        shutil.rmtree(copy)
        if result.returncode != 0:
            print(f"baseline FAILS {seconds:5.0f}s  {check}")
            sys.exit(f"mutate: the check fails on the unchanged design, so no fault can be judged: {check}")
        print(f"baseline passes {seconds:5.0f}s  {check}")

    for identifier, path, number, name, original, mutated, check in rows:
        if selected and identifier not in selected:
            continue
        if identifier in equivalent:
            print(f"{identifier} equivalent {path}:{number} {name}: {equivalent[identifier]}")
            continue
        full = os.path.join(ROOT, path)
        lines = open(full).read().split("\n") if os.path.exists(full) else []
        index = locate(lines, number, original)
        if index is None:
            gone.append(identifier)
            print(f"{identifier} line gone {path}:{number}, to be pruned from the table")
            continue
        live.append(path)
        if index != int(number) - 1:
            print(f"{identifier} moved    {path}:{number} to line {index + 1}")
            number = str(index + 1)

        copy = os.path.join(WORK, identifier)
        copy_tree(copy)
        lines[index] = mutated
        with open(os.path.join(copy, path), "w") as handle:
            handle.write("\n".join(lines))

        start = time.time()
        result = subprocess.run(check, shell=True, cwd=copy,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(os.path.join(WORK, identifier + ".log"), "wb") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            caught += 1
            print(f"{identifier} caught   {seconds:5.0f}s  {path}:{number} {name}")
        else:
            escaped.append(identifier)
            print(f"{identifier} ESCAPED  {seconds:5.0f}s  {path}:{number} {name}: {check}")
        shutil.rmtree(copy)

    print(f"mutants: {caught} caught, {len(escaped)} escaped, {len(gone)} lines gone, "
          f"{len(equivalent)} equivalent")
    if escaped:
        sys.exit(1)
    if not drawn and gone:
        sys.exit("mutate: a probe's line is gone; write the probe again for the present line")
    if drawn and not selected:
        constraints = [path for path in live if path.endswith(".lpf")]
        if len(live) < 3 or not constraints:
            sys.exit("mutate: fewer than three live faults, or none in the constraints; draw more")


def prune():
    rows = read_table()
    kept = []
    for row in rows:
        full = os.path.join(ROOT, row[1])
        lines = open(full).read().split("\n") if os.path.exists(full) else []
        index = locate(lines, row[2], row[4])
        if index is not None:
            row[2] = str(index + 1)
            kept.append(row)
        else:
            print("pruned", row[0], row[1], row[2], "(line gone)")
            with open(TABLE + ".retired", "a") as handle:
                handle.write("\t".join(row) + "\n")
    with open(TABLE, "w") as handle:
        handle.write("# id\tfile\tline\toperator\toriginal\tmutated\tcheck\n")
        for row in kept:
            handle.write("\t".join(row) + "\n")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    if sys.argv[1] == "draw":
        seed = int(sys.argv[sys.argv.index("--seed") + 1])
        count = int(sys.argv[sys.argv.index("--count") + 1]) if "--count" in sys.argv else 3
        draw(seed, count)
    elif sys.argv[1] == "run":
        run(set(sys.argv[2:]))
    elif sys.argv[1] == "prune":
        prune()
    elif sys.argv[1] == "probe":
        run(set(sys.argv[2:]), PROBES)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
