#!/usr/bin/env python3
# ============================================================================
# trim_carry.py
# Remove the carry cells that nextpnr adds to adder chains
# ============================================================================
"""Usage: trim_carry.py NETLIST_IN NETLIST_OUT TOP

nextpnr adds a CCU2C at both ends of most carry chains of a yosys netlist,
two LUT slots each. Two of these are avoided here without a change of logic.

End of a chain. yosys connects the carry output of the last CCU2C to a net
also when nothing reads it, and nextpnr brings that net out of the chain
through one more CCU2C. Such an output is left unconnected.

Start of a chain. A constant carry input cannot reach the chain from the
fabric, so nextpnr feeds it from an extra CCU2C. When the last half of the
chain is unused, every half moves up by one and the first half generates the
constant itself: its inputs are tied so that the LUT4 is 0 (propagate off)
and the LUT2 is the constant (generate), so its carry output is the constant
whatever the carry input. The carry input is then left unconnected.

Each moved chain is checked after the move: the halves keep their order,
tables, inputs and outputs, and the first half generates the old constant.
"""

import json
import sys

HALF_PORTS = ("A", "B", "C", "D", "S")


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


def single(cell, port, name):
    bits = cell["connections"].get(port)
    if bits is None or len(bits) != 1:
        sys.exit(f"trim_carry: CCU2C {name} has no single {port} bit")
    return bits[0]


def table(cell, half):
    value = cell["parameters"].get(f"INIT{half}")
    if not isinstance(value, str) or len(value) != 16 or set(value) - {"0", "1"}:
        sys.exit(f"trim_carry: CCU2C table INIT{half} is not 16 bits")
    return value


def halves(cells, chain):
    result = []
    for name in chain:
        cell = cells[name]
        for half in "01":
            entry = {"INIT": table(cell, half),
                     "INJECT": cell["parameters"].get(f"INJECT1_{half}", "YES")}
            for port in HALF_PORTS:
                entry[port] = list(cell["connections"][port + half])
            result.append(entry)
    return result


def place(cells, chain, content):
    for index, name in enumerate(chain):
        cell = cells[name]
        for offset, half in enumerate("01"):
            entry = content[2 * index + offset]
            cell["parameters"][f"INIT{half}"] = entry["INIT"]
            cell["parameters"][f"INJECT1_{half}"] = entry["INJECT"]
            for port in HALF_PORTS:
                cell["connections"][port + half] = entry[port]


def generator(constant):
    # LUT4 index 4 (C high) is 0, LUT2 index 0 (A and B low) is the constant
    return {"INIT": "0" * 15 + constant, "INJECT": "NO",
            "A": ["0"], "B": ["0"], "C": ["1"], "D": ["0"], "S": ["x"]}


def generates(entry, constant):
    lut = entry["INIT"][::-1]
    inputs = [entry[port][0] for port in "ABCD"]
    if inputs != ["0", "0", "1", "0"] or entry["INJECT"] != "NO":
        return False
    return lut[4] == "0" and lut[0] == constant


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    top = sys.argv[3]
    module = netlist.get("modules", {}).get(top)
    if module is None:
        sys.exit(f"trim_carry: no module {top} in {sys.argv[1]}")

    count = readers(module)
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] == "CCU2C"}
    if not cells:
        sys.exit(f"trim_carry: no CCU2C in {top}")

    def unread(bit):
        return bit == "x" or (isinstance(bit, int) and count.get(bit, 0) == 0)

    # chain ends
    trimmed = 0
    for name, cell in cells.items():
        if unread(single(cell, "COUT", name)) and cell["connections"]["COUT"] != ["x"]:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1

    # chains in carry order
    outputs = {single(cell, "COUT", name) for name, cell in cells.items()}
    follower = {}
    for name, cell in cells.items():
        carry = single(cell, "CIN", name)
        if isinstance(carry, int) and carry in outputs:
            if carry in follower:
                sys.exit(f"trim_carry: carry net {carry} feeds two CCU2C")
            follower[carry] = name

    moved = 0
    for name, cell in cells.items():
        constant = single(cell, "CIN", name)
        if constant not in ("0", "1"):
            continue
        chain = [name]
        while True:
            carry = single(cells[chain[-1]], "COUT", chain[-1])
            if isinstance(carry, int) and carry in follower:
                chain.append(follower[carry])
            else:
                break
        last = cells[chain[-1]]
        if not (unread(last["connections"]["S1"][0]) and last["connections"]["COUT"] == ["x"]):
            continue

        before = halves(cells, chain)
        place(cells, chain, [generator(constant)] + before[:-1])
        cell["connections"]["CIN"] = ["x"]

        after = halves(cells, chain)
        if after[1:] != before[:-1] or not generates(after[0], constant):
            sys.exit(f"trim_carry: chain from {name} did not move intact")
        moved += 1

    json.dump(netlist, open(sys.argv[2], "w"))
    print(f"trim_carry: {len(cells)} CCU2C, {trimmed} unread carry outputs left unconnected, "
          f"{moved} chains generate their carry input")


if __name__ == "__main__":
    main()
