#!/usr/bin/env python3
# ============================================================================
# mask_resets.py
# Tie off small reset groups for the first placement
# ============================================================================
"""Usage: mask_resets.py NETLIST_IN NETLIST_OUT TOP MINIMUM

Writes a copy of the mapped netlist in which every TRELLIS_FF whose clock
and LSR net are shared by fewer than MINIMUM flip-flops has its LSR tied to
0. The copy is only placed, never routed or loaded into the device: its
placement is the start of flow/legalise_resets.py, which packs the real
netlist and gives the flip-flops of the masked groups legal slice pairs.
"""

import collections
import json
import sys


def fail(message):
    sys.exit(f"mask_resets: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: mask_resets.py NETLIST_IN NETLIST_OUT TOP MINIMUM")
    source, destination, top, minimum = sys.argv[1:]
    try:
        minimum = int(minimum)
    except ValueError:
        fail(f"minimum {minimum!r} is not an integer")

    with open(source) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        fail(f"no module {top} in {source}")

    # group by clock and reset
    groups = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = cell["connections"].get("CLK")
        reset = cell["connections"].get("LSR")
        if clock is None or len(clock) != 1:
            fail(f"flip-flop {name} has no single clock bit")
        if reset is None or len(reset) != 1:
            fail(f"flip-flop {name} has no single LSR bit")
        if isinstance(reset[0], int):
            groups[(clock[0], reset[0])].append(name)
    if not groups:
        fail(f"no flip-flop with a reset net in {source}")

    masked = 0
    small = 0
    for members in groups.values():
        if len(members) >= minimum:
            continue
        small += 1
        for name in members:
            module["cells"][name]["connections"]["LSR"] = ["0"]
            masked += 1

    with open(destination, "w") as handle:
        json.dump(design, handle)
    print(f"mask_resets: {len(groups)} reset groups, {small} below {minimum} "
          f"with {masked} flip-flops tied off")


if __name__ == "__main__":
    main()
