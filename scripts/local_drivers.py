#!/usr/bin/env python3
# ============================================================================
# local_drivers.py
# Local constant drivers and split high-fanout nets
# ============================================================================
"""Usage: local_drivers.py NETLIST_IN NETLIST_OUT TOP FANOUT

Rewrites a mapped ECP5 netlist in two ways that keep its logic.

Every constant input of a DP16KD or MULT18X18D is driven by a LUT4 of its own
block instead of the packer's one ground or supply net, which nextpnr routes
from a single LUT to every block of the die.

Every net driven by a LUT4 or TRELLIS_FF with more than FANOUT input pins,
none of them a clock, clock enable or LSR pin, gets copies of its driver,
one for each FANOUT pins in
the order of the pins' cell names, so that a copy serves the sinks of one
unit. A copy has the driver's own inputs and parameters, so it holds the
same value in every cycle.
"""

import collections
import json
import sys

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "ECLK", "CLKI"}
# a copy would add a control set to the logic tiles
CONTROL_PORTS = {"LSR", "CE"}
OUTPUT_PORT = {"LUT4": "Z", "TRELLIS_FF": "Q"}
CONSTANT_SINKS = {"DP16KD", "MULT18X18D"}
CONSTANT_INIT = {"0": "0" * 16, "1": "1" * 16}


def fail(message):
    sys.exit(f"local_drivers: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: local_drivers.py NETLIST_IN NETLIST_OUT TOP FANOUT")
    source, destination, top, fanout = sys.argv[1:]
    try:
        fanout = int(fanout)
    except ValueError:
        fail(f"fanout {fanout!r} is not an integer")
    if fanout < 2:
        fail(f"fanout {fanout} is below 2")

    with open(source) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        fail(f"no module {top} in {source}")
    cells = module["cells"]

    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    def new_net(name):
        nonlocal next_bit
        bit = next_bit
        next_bit += 1
        module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    # ------------------------------------------------------------------------
    # Constant drivers per block
    # ------------------------------------------------------------------------
    constants = 0
    drivers = 0
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] not in CONSTANT_SINKS:
            continue
        local = {}
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit not in CONSTANT_INIT:
                    continue
                if bit not in local:
                    driver = f"{name}_constant_{bit}"
                    if driver in cells:
                        fail(f"cell {driver} exists already")
                    output = new_net(driver)
                    cells[driver] = {
                        "hide_name": 0,
                        "type": "LUT4",
                        "parameters": {"INIT": CONSTANT_INIT[bit]},
                        "attributes": {},
                        "port_directions": {"A": "input", "B": "input", "C": "input",
                                            "D": "input", "Z": "output"},
                        "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"],
                                        "Z": [output]},
                    }
                    local[bit] = output
                    drivers += 1
                bits[index] = local[bit]
                constants += 1

    # ------------------------------------------------------------------------
    # Driver copies for high fanout
    # ------------------------------------------------------------------------
    sinks = collections.defaultdict(list)
    clocked = set()
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    sinks[bit].append((name, port, index))
                    if port in CLOCK_PORTS or port in CONTROL_PORTS:
                        clocked.add(bit)
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                clocked.add(bit)

    split_nets = 0
    copies = 0
    for name in sorted(cells):
        cell = cells[name]
        output_port = OUTPUT_PORT.get(cell["type"])
        if output_port is None:
            continue
        bits = cell["connections"].get(output_port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            continue
        bit = bits[0]
        users = sinks.get(bit, [])
        if len(users) <= fanout or bit in clocked:
            continue
        users = sorted(users)
        split_nets += 1
        for group in range(1, (len(users) + fanout - 1) // fanout):
            copy = f"{name}_copy_{group}"
            if copy in cells:
                fail(f"cell {copy} exists already")
            output = new_net(copy)
            copied = json.loads(json.dumps(cell))
            copied["connections"][output_port] = [output]
            cells[copy] = copied
            copies += 1
            for user, port, index in users[group * fanout:(group + 1) * fanout]:
                cells[user]["connections"][port][index] = output

    with open(destination, "w") as handle:
        json.dump(design, handle)
    print(f"local_drivers: {constants} constant inputs on {drivers} local drivers, "
          f"{split_nets} nets over {fanout} sinks split with {copies} driver copies")


if __name__ == "__main__":
    main()
