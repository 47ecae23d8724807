#!/usr/bin/env python3
# ============================================================================
# trim_carry.py
# Disconnect carry outputs that drive nothing
# ============================================================================
"""Usage: trim_carry.py NETLIST_IN NETLIST_OUT TOP

yosys connects the carry output of the last CCU2C of every adder to a net,
also when nothing reads it. nextpnr then brings that net out of the chain
through one more CCU2C, two LUT slots per adder. The output port is left
unconnected here instead, which changes no logic.
"""

import json
import sys


def readers(module):
    count = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit("trim_carry: a cell has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    count[bit] = count.get(bit, 0) + 1
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                count[bit] = count.get(bit, 0) + 1
    return count


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    top = sys.argv[3]
    module = netlist.get("modules", {}).get(top)
    if module is None:
        sys.exit(f"trim_carry: no module {top} in {sys.argv[1]}")

    count = readers(module)
    chains = 0
    trimmed = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        carry = cell["connections"].get("COUT")
        if carry is None or len(carry) != 1:
            sys.exit(f"trim_carry: CCU2C {name} has no single COUT bit")
        chains += 1
        bit = carry[0]
        if isinstance(bit, int) and count.get(bit, 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1

    if chains == 0:
        sys.exit(f"trim_carry: no CCU2C in {top}")
    json.dump(netlist, open(sys.argv[2], "w"))
    print(f"trim_carry: {trimmed} unread carry outputs of {chains} CCU2C left unconnected")


if __name__ == "__main__":
    main()
