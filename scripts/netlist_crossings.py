#!/usr/bin/env python3
# ============================================================================
# netlist_crossings.py
# Derive clock crossings and clock kinds from the netlist
# ============================================================================
"""Usage: netlist_crossings.py NETLIST_JSON [TOP]

Walks every register-to-register path of the synthesized netlist, gives each
end the domain of its clock net by flow/clocks.tsv, and compares the
transfers between two domains with flow/crossings.tsv: every transfer must
match a row of its pair by the name of its receiving register, and every row
must match a transfer. A domain that clocks a path inside itself must be a
reg row of flow/clocks.tsv and any other domain a feed row.
"""

import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rows(name):
    path = os.environ.get(name.split(".")[0].upper() + "_TSV", os.path.join(ROOT, "flow", name))
    result = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        result.append((number, line.rstrip("\n").split("\t")))
    return path, result


def load_clocks():
    path, table = rows("clocks.tsv")
    clocks = []
    for number, fields in table:
        if len(fields) != 4 or fields[3] not in ("reg", "feed"):
            sys.exit(f"netlist_crossings: {path}:{number}: expected domain, pattern, MHz, reg or feed")
        clocks.append((fields[0], re.compile(fields[1]), fields[3]))
    return clocks


def load_crossings(domains):
    path, table = rows("crossings.tsv")
    crossings = []
    for number, fields in table:
        if len(fields) != 6:
            sys.exit(f"netlist_crossings: {path}:{number}: expected 6 tab-separated fields")
        source, destination, window, structure, receiver, _ = fields
        for domain in (source, destination):
            if domain not in domains:
                sys.exit(f"netlist_crossings: {path}:{number}: no domain {domain} in clocks.tsv")
        if window != "none":
            try:
                float(window)
            except ValueError:
                sys.exit(f"netlist_crossings: {path}:{number}: window {window} is no number")
        crossings.append({"line": number, "pair": (source, destination), "window": window,
                          "structure": structure, "receiver": re.compile(receiver), "used": 0})
    return crossings


# ----------------------------------------------------------------------------
# Cell timing
# ----------------------------------------------------------------------------
# Each cell type gives its clock ports, its clocked inputs and outputs by
# clock port, and its combinational arcs. Inputs of a clock primitive are
# clock controls of its input clock. The data pin of an input register and
# the delay controls are not timed.
COMBINATIONAL = {
    "LUT4":    (["A", "B", "C", "D"], ["Z"]),
    "PFUMX":   (["ALUT", "BLUT", "C0"], ["Z"]),
    "L6MUX21": (["D0", "D1", "SD"], ["Z"]),
    "CCU2C":   (["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"], ["S0", "S1", "COUT"]),
    "DELAYF":  (["A"], ["Z"]),
    "BB":      (["B"], ["O"]),
    "TRELLIS_IO": (["B"], ["O"]),
    "$_TBUF_": (["A", "E"], ["Y"]),
}
IGNORED_INPUTS = {"DELAYF": {"LOADN", "MOVE", "DIRECTION"}, "BB": {"I", "T"}, "TRELLIS_IO": {"I", "T"}}
CLOCK_INPUT = {"ECLKSYNCB": "ECLKI", "CLKDIVF": "CLKI", "EHXPLLL": "CLKI", "DCCA": "CLKI"}
CLOCK_OUTPUTS = {"EHXPLLL": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"], "ECLKSYNCB": ["ECLKO"],
                 "CLKDIVF": ["CDIVX"], "DCCA": ["CLKO"]}
IO_CELLS = {"IDDRX2F": ["RST", "ALIGNWD"], "IDDRX1F": ["RST"], "ODDRX2F": ["D0", "D1", "D2", "D3", "RST"],
            "ODDRX1F": ["D0", "D1", "RST"]}
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")


class Netlist:
    def __init__(self, path, top):
        design = json.load(open(path))
        if top not in design["modules"]:
            sys.exit(f"netlist_crossings: no module {top} in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        self.labels = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                self.names[bit].append(name)
                if not name.startswith("$"):
                    self.labels[bit].append(f"{name}[{index}]" if len(bits) > 1 else name)
        self.loaded = set()
        for name, port in module["ports"].items():
            if port["direction"] in ("output", "inout"):
                self.loaded.update(port["bits"])
        for cell in self.cells.values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    self.loaded.update(bits)
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, port)

    # a flip-flop cell is named after the register it maps
    def register(self, name):
        cell = self.cells[name]
        named = re.fullmatch(r"(.*)_TRELLIS_FF_Q(_\d+)?", name)
        if named and not GENERATED.search(named.group(1)):
            return named.group(1)
        return re.sub(r"\[\d+\]$", "", self.label(cell["connections"]["Q"][0]))

    # names that yosys made up for mapped cells go last
    def label(self, bit):
        public = self.labels.get(bit)
        if not public:
            return f"net {bit}"
        return min(public, key=lambda name: (bool(GENERATED.search(name)), len(name), name))


def clock_ports(cell_type, cell):
    connections = cell["connections"]
    if cell_type == "TRELLIS_FF":
        return ["CLK"]
    if cell_type == "TRELLIS_DPR16X4":
        return ["WCK"]
    if cell_type == "DP16KD":
        return [port for port in ("CLKA", "CLKB") if port in connections]
    if cell_type in ("MULT18X18D", "ALU54B"):
        return [port for port in ("CLK0", "CLK1", "CLK2", "CLK3") if port in connections]
    if cell_type in IO_CELLS:
        return [port for port in ("SCLK", "ECLK") if port in connections]
    if cell_type in CLOCK_INPUT:
        return [CLOCK_INPUT[cell_type]] + (["CLKFB"] if cell_type == "EHXPLLL" else [])
    return []


def parameter(cell, name):
    value = str(cell.get("parameters", {}).get(name, ""))
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return int(value) if value.isdigit() else value


def registered(cell):
    return any(value not in ("NONE", "") for key, value in cell.get("parameters", {}).items()
               if key.startswith("REG_") and key.endswith("_CLK"))


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    netlist_path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) == 3 else "boulia_sf_top"
    if not os.path.exists(netlist_path):
        sys.exit(f"netlist_crossings: missing {netlist_path}")
    clocks = load_clocks()
    crossings = load_crossings({domain for domain, _, _ in clocks})
    netlist = Netlist(netlist_path, top)
    problems = []

    # clock nets and their domains, a used PLL output that clocks nothing too
    clock_domain = {}
    for name, cell in netlist.cells.items():
        ports = clock_ports(cell["type"], cell) + CLOCK_OUTPUTS.get(cell["type"], [])
        for port in ports:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str) or bit in clock_domain or bit not in netlist.loaded:
                    continue
                matches = {domain for net_name in netlist.names.get(bit, [])
                           for domain, pattern, _ in clocks if pattern.search(net_name)}
                if len(matches) != 1:
                    sys.exit(f"netlist_crossings: clock net {netlist.label(bit)} of {name}.{port} "
                             f"matches {len(matches)} domains {sorted(matches)}")
                clock_domain[bit] = matches.pop()

    def domain_of(cell, port):
        bits = [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]
        return clock_domain[bits[0]] if bits else None

    # clocked ends of every cell: (input port, clock port, kind) and (output port, clock port)
    sinks, launches, arcs = [], {}, {}
    for name, cell in netlist.cells.items():
        cell_type, connections = cell["type"], cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [port for port in connections if directions.get(port) == "input"]
        outputs = [port for port in connections if directions.get(port) == "output"]
        if cell_type == "TRELLIS_FF":
            asynchronous = cell.get("parameters", {}).get("SRMODE") == "ASYNC"
            for port in inputs:
                if port != "CLK":
                    kind = "reset" if port == "LSR" and asynchronous else "register"
                    sinks.append((name, port, "CLK", kind))
            launches[(name, "Q")] = ("CLK", "register")
        elif cell_type == "TRELLIS_DPR16X4":
            for port in inputs:
                if port == "WCK" or port.startswith("RAD"):
                    continue
                sinks.append((name, port, "WCK", "register"))
            for port in outputs:
                launches[(name, port)] = ("WCK", "LUT RAM")
                arcs[(name, port)] = [port for port in inputs if port.startswith("RAD")]
        elif cell_type == "DP16KD":
            # at 36 bits port A writes both data halves and port B reads them
            wide = any(parameter(cell, f"DATA_WIDTH_{side}") == 36 for side in "AB")
            for port in inputs:
                if port in ("CLKA", "CLKB"):
                    continue
                side = "CLKA" if wide and port.startswith("DI") else "CLK" + port.rstrip("0123456789")[-1]
                sinks.append((name, port, side, "register"))
            for port in outputs:
                side = "CLKB" if wide or port.startswith("DOB") else "CLKA"
                launches[(name, port)] = (side, "register")
        elif cell_type in ("MULT18X18D", "ALU54B"):
            clocks_used = clock_ports(cell_type, cell)
            if registered(cell) and clocks_used:
                if len({domain_of(cell, port) for port in clocks_used}) != 1:
                    problems.append(f"{name} has clocks of more than one domain")
                for port in inputs:
                    if port not in clocks_used:
                        sinks.append((name, port, clocks_used[0], "register"))
                for port in outputs:
                    launches[(name, port)] = (clocks_used[0], "register")
            else:
                for port in outputs:
                    arcs[(name, port)] = [port for port in inputs if not port.startswith("CLK")]
        elif cell_type in IO_CELLS:
            for port in IO_CELLS[cell_type]:
                if port in connections:
                    sinks.append((name, port, "SCLK", "register"))
            for port in outputs:
                if port.startswith("Q") and cell_type.startswith("IDDR"):
                    launches[(name, port)] = ("SCLK", "register")
        elif cell_type in CLOCK_INPUT:
            clock_in = CLOCK_INPUT[cell_type]
            for port in inputs:
                if port not in (clock_in, "CLKFB"):
                    sinks.append((name, port, clock_in, "clock control"))
        elif cell_type in COMBINATIONAL:
            ins, outs = COMBINATIONAL[cell_type]
            for port in outs:
                if port in connections:
                    arcs[(name, port)] = [port for port in ins if port in connections]
            unknown = set(inputs) - set(ins) - IGNORED_INPUTS.get(cell_type, set())
            if unknown:
                problems.append(f"{name} ({cell_type}) has inputs {sorted(unknown)} without timing")
        else:
            sys.exit(f"netlist_crossings: no timing for cell {name} of type {cell_type}")

    # sources of a net, as (domain, kind, example register)
    memo = {}

    def sources(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in clock_domain:
            return frozenset({(clock_domain[bit], "clock as data", netlist.label(bit))})
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        found = set()
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "cell":
            _, name, port = driver
            cell = netlist.cells[name]
            if (name, port) in launches:
                clock_port, kind = launches[(name, port)]
                domain = domain_of(cell, clock_port)
                if kind == "LUT RAM":
                    example = re.sub(r"(\.\d+)+$", "", name)
                elif cell["type"] == "TRELLIS_FF":
                    example = netlist.register(name)
                else:
                    example = netlist.label(bit)
                if domain:
                    found.add((domain, kind, example))
            for input_port in arcs.get((name, port), []):
                for input_bit in cell["connections"][input_port]:
                    found |= sources(input_bit)
        memo[bit] = frozenset(found)
        return memo[bit]

    sys.setrecursionlimit(100000)

    # transfers, and paths inside each domain
    transfers = collections.defaultdict(lambda: collections.defaultdict(set))
    timed_inside = set()
    for name, port, clock_port, sink_kind in sinks:
        cell = netlist.cells[name]
        destination = domain_of(cell, clock_port)
        if destination is None:
            continue
        receiver = name
        if cell["type"] == "TRELLIS_FF":
            receiver = netlist.register(name)
            source_file = re.search(r"rtl/(?:\w+/)*(\w+)\.sv", cell.get("attributes", {}).get("src", ""))
            receiver += f" ({source_file.group(1)})" if source_file else ""
        for bit in cell["connections"][port]:
            for source, source_kind, example in sources(bit):
                if source == destination:
                    if source_kind == "register" and sink_kind != "clock control":
                        timed_inside.add(source)
                    continue
                kind = sink_kind if sink_kind != "register" else source_kind
                if kind == "LUT RAM":
                    transfers[(source, destination)][(example, kind)].add(receiver)
                else:
                    transfers[(source, destination)][(receiver, kind)].add(example)

    # ------------------------------------------------------------------------
    # Compare
    # ------------------------------------------------------------------------
    print(f"{'from':12s} {'to':12s} {'kind':14s} {'rows':5s} receiver  <-  example source")
    timed_pairs = set()
    for pair in sorted(transfers):
        for (receiver, kind), examples in sorted(transfers[pair].items()):
            if kind in ("register", "reset"):
                timed_pairs.add(pair)
            matching = [row for row in crossings
                        if row["pair"] == pair and row["receiver"].search(receiver)]
            for row in matching:
                row["used"] += 1
            lines = ",".join(str(row["line"]) for row in matching) or "NONE"
            print(f"{pair[0]:12s} {pair[1]:12s} {kind:14s} {lines:5s} {receiver}  <-  "
                  f"{sorted(examples)[0]}{' and others' if len(examples) > 1 else ''}")
            if not matching:
                problems.append(f"unlisted crossing {pair[0]} -> {pair[1]} into {receiver} ({kind})")

    for row in crossings:
        if not row["used"]:
            problems.append(f"crossings.tsv line {row['line']} ({row['pair'][0]} -> {row['pair'][1]}, "
                            f"{row['receiver'].pattern}) matches no transfer of the netlist")
        elif row["window"] != "none" and row["pair"] not in timed_pairs:
            problems.append(f"crossings.tsv line {row['line']} gives {row['pair'][0]} -> {row['pair'][1]} "
                            f"a window, but no register path of that pair is timed")

    for domain, _, kind in clocks:
        timed = domain in timed_inside
        print(f"clock {domain:12s} {kind:5s} {'timed paths' if timed else 'no timed path'}")
        if timed and kind != "reg":
            problems.append(f"clocks.tsv marks {domain} feed, but it clocks register paths")
        if not timed and kind == "reg":
            problems.append(f"clocks.tsv marks {domain} reg, but it clocks no register path")

    for problem in problems:
        print("  " + problem)
    print(f"netlist_crossings: {sum(len(value) for value in transfers.values())} transfers "
          f"in {len(transfers)} pairs, {len(problems)} problems")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
