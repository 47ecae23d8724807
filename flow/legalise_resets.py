# ============================================================================
# legalise_resets.py
# Place the board from its masked-reset placement, then route
# ============================================================================
#
# Run by nextpnr-ecp5 --run. nextpnr gives the eight flip-flops of a logic
# tile one clock and one LSR net, and the static placer does not finish
# legalising the board with its 1,200 reset nets. flow/pnr.sh first places a
# copy of the netlist whose small reset groups are tied off
# (scripts/mask_resets.py). This script packs the real netlist and binds
# every cell where that placement put it. A flip-flop packed beside its LUT
# stays unless its tile holds a larger group of another reset; every other
# flip-flop is placed again, group by group, in the nearest tile of its own
# clock and reset or in a tile without flip-flops. Every bel is then checked
# with the architecture's own rules before the router runs.
#
# Environment: PLACED_JSON (placement of the masked netlist) and
# LEGALISE_REPORT (summary written here).

import json
import os
import sys

placed_json = os.environ["PLACED_JSON"]
report_path = os.environ["LEGALISE_REPORT"]


def fail(message):
    print(f"legalise_resets: {message}", file=sys.stderr)
    raise SystemExit(1)


def every(iterable):
    iterator = iter(iterable)
    items = []
    while True:
        try:
            items.append(next(iterator))
        except StopIteration:
            return items


def net_name(cell, port):
    try:
        info = cell.ports[port]
    except (KeyError, IndexError):
        return None
    return info.net.name if info.net is not None else None


def param(cell, name):
    return str(cell.params[name]).strip() if name in cell.params else ""


def ff_key(cell):
    return (net_name(cell, "CLK"), param(cell, "CLKMUX"), net_name(cell, "LSR"),
            param(cell, "LSRMUX"), param(cell, "SRMODE"))


def tile_of(bel):
    x, y, _ = str(bel).split("/")
    return int(x[1:]), int(y[1:])


# ----------------------------------------------------------------------------
# Pack and bind at the masked placement
# ----------------------------------------------------------------------------
ctx.pack()

with open(placed_json) as handle:
    placed = json.load(handle)
module = next(iter(placed["modules"].values()))
target = {name: cell["attributes"]["NEXTPNR_BEL"]
          for name, cell in module["cells"].items() if "NEXTPNR_BEL" in cell["attributes"]}

cells = {}
for item in every(ctx.cells):
    name, cell = item
    cells[name] = cell

# The CCU2C that nextpnr adds at the ends of carry chains are numbered in
# the order of packing, which differs between the two netlists, so each
# takes the site of the one at the same end of the same chain.
ADDED = "$nextpnr_CCU2C_"


def added_prefix(name):
    return name.split("$CCU2_COMB")[0] if name.startswith(ADDED) else None


def chain_ends(connections):
    ends = {}
    for name, (carry_in, carry_out) in connections.items():
        prefix = added_prefix(name)
        if prefix is None:
            continue
        for partner, (other_in, other_out) in carry_partners.get(carry_out, []) + \
                carry_partners.get(carry_in, []):
            if added_prefix(partner) is None:
                ends[prefix] = partner
    return ends


bits = {}
for name, cell in module["cells"].items():
    connections = cell["connections"]
    bits[name] = (tuple(connections.get("FCI") or []), tuple(connections.get("FCO") or []))
carry_partners = {}
for name, (carry_in, carry_out) in bits.items():
    for net in (carry_in, carry_out):
        if net:
            carry_partners.setdefault(net, []).append((name, (carry_in, carry_out)))
first_ends = {partner: prefix for prefix, partner in chain_ends(bits).items()}

nets = {name: (net_name(cell, "FCI"), net_name(cell, "FCO")) for name, cell in cells.items()
        if cell.type == "TRELLIS_COMB"}
carry_partners = {}
for name, (carry_in, carry_out) in nets.items():
    for net in (carry_in, carry_out):
        if net:
            carry_partners.setdefault(net, []).append((name, (carry_in, carry_out)))
for prefix, partner in chain_ends(nets).items():
    old = first_ends.get(partner)
    if old is None:
        continue
    for half in ("$CCU2_COMB0", "$CCU2_COMB1"):
        if old + half in target:
            target[prefix + half + "@"] = target[old + half]
for name in list(target):
    if name.startswith(ADDED) and not name.endswith("@"):
        del target[name]
target = {name.rstrip("@"): bel for name, bel in target.items()}

unplaced = []
for name, cell in cells.items():
    if cell.bel is not None:
        continue
    bel = target.get(name)
    if bel is None or not ctx.checkBelAvail(bel):
        unplaced.append(name)
        continue
    ctx.bindBel(bel, cell, STRENGTH_USER)

others = [name for name in unplaced if cells[name].type != "TRELLIS_FF"]
if others:
    fail(f"{len(others)} cells other than flip-flops have no place, first {others[0]}")

ff_bels = {}
for bel in every(ctx.getBels()):
    if ctx.getBelType(bel) == "TRELLIS_FF":
        ff_bels.setdefault(tile_of(bel), []).append(str(bel))


def feed_from_fabric(name):
    # A flip-flop packed beside its LUT takes D through DI, which only that
    # LUT reaches. Anywhere else D enters on M, as for any other flip-flop.
    cell = cells[name]
    source = net_name(cell, "DI")
    if source is None:
        return
    ctx.disconnectPort(name, "DI")
    try:
        ctx.connectPort(source, name, "M")
    except Exception:
        cell.addInput("M")
        ctx.connectPort(source, name, "M")
    cell.setParam("SD", "0")


# ----------------------------------------------------------------------------
# Keep the flip-flops packed beside their LUT, one reset group per tile
# ----------------------------------------------------------------------------
origin = {}
loose = list(unplaced)
pinned = {}
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF" or cell.bel is None:
        continue
    origin[name] = tile_of(cell.bel)
    # the packer pairs a LUT and a flip-flop by the users of the LUT's net,
    # which the masked LSR nets change, so the pair is checked here
    beside = ctx.getBoundBelCell(str(cell.bel).replace(".FF", ".K"))
    source = net_name(cell, "DI")
    if source is not None and beside is not None and net_name(beside, "F") == source:
        pinned.setdefault(origin[name], []).append(name)
    else:
        feed_from_fabric(name)
        ctx.unbindBel(cell.bel)
        loose.append(name)

holders = {}
mixed = 0
for tile, names in pinned.items():
    groups = {}
    for name in names:
        groups.setdefault(ff_key(cells[name]), []).append(name)
    keep = max(groups, key=lambda key: (len(groups[key]), str(key)))
    if len(groups) > 1:
        mixed += 1
    for key, members in groups.items():
        if key == keep:
            continue
        for name in members:
            ctx.unbindBel(cells[name].bel)
            feed_from_fabric(name)
            loose.append(name)
    holders[tile] = list(groups[keep])

for tile, names in holders.items():
    for name in list(names):
        if not ctx.isBelLocationValid(cells[name].bel, False):
            ctx.unbindBel(cells[name].bel)
            feed_from_fabric(name)
            names.remove(name)
            loose.append(name)

# ----------------------------------------------------------------------------
# Place every other flip-flop near its old tile
# ----------------------------------------------------------------------------
tile_key = {tile: ff_key(cells[names[0]]) for tile, names in holders.items() if names}
group_size = {}
for name in loose:
    key = ff_key(cells[name])
    group_size[key] = group_size.get(key, 0) + 1

centre = (63, 47)
limit = max(x for x, _ in ff_bels) + max(y for _, y in ff_bels)
NEAR = 8


def try_tile(name, tile):
    cell = cells[name]
    for bel in ff_bels[tile]:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            holders.setdefault(tile, []).append(name)
            tile_key[tile] = ff_key(cell)
            return True
        ctx.unbindBel(bel)
    return False


def rings(x0, y0, last):
    for radius in range(last + 1):
        ring = [(x0 + dx, y0 + dy) for dx in range(-radius, radius + 1)
                for dy in range(-radius, radius + 1) if max(abs(dx), abs(dy)) == radius]
        ring.sort(key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        yield ring


def place(name, last, empty):
    key = ff_key(cells[name])
    x0, y0 = origin.get(name, centre)
    for ring in rings(x0, y0, last):
        for tile in ring:
            if tile not in ff_bels:
                continue
            held = tile_key.get(tile) if holders.get(tile) else None
            if held != key and not (empty and held is None):
                continue
            if try_tile(name, tile):
                moves.append(abs(tile[0] - x0) + abs(tile[1] - y0))
                return True
    return False


def enable_of(name):
    cell = cells[name]
    return (net_name(cell, "CE"), param(cell, "CEMUX"))


def empty_tile_near(x0, y0):
    for ring in rings(x0, y0, limit):
        for tile in ring:
            if tile in ff_bels and not holders.get(tile) and \
                    all(ctx.checkBelAvail(bel) for bel in ff_bels[tile]):
                return tile
    return None


# First into tiles of the same group near the old tile. The rest of each
# group is then cut into tiles' worth of neighbouring flip-flops, at most
# four enables each because two flip-flops of a slice share one, and each
# lot takes the free tile nearest to its centre.
moves = []
later = [name for name in loose if not place(name, NEAR, False)]
by_group = {}
for name in later:
    by_group.setdefault(ff_key(cells[name]), []).append(name)

for key in sorted(by_group, key=lambda key: (-len(by_group[key]), str(key))):
    waiting = sorted(by_group[key], key=lambda name: origin.get(name, centre))
    while waiting:
        seed = waiting.pop(0)
        x0, y0 = origin.get(seed, centre)
        waiting.sort(key=lambda name: abs(origin.get(name, centre)[0] - x0) +
                     abs(origin.get(name, centre)[1] - y0))
        lot = [seed]
        enables = {enable_of(seed): 1}
        for name in list(waiting):
            if len(lot) == 8:
                break
            enable = enable_of(name)
            count = dict(enables)
            count[enable] = count.get(enable, 0) + 1
            if sum((number + 1) // 2 for number in count.values()) > 4:
                continue
            enables = count
            lot.append(name)
            waiting.remove(name)
        cx = sum(origin.get(name, centre)[0] for name in lot) // len(lot)
        cy = sum(origin.get(name, centre)[1] for name in lot) // len(lot)
        tile = empty_tile_near(cx, cy)
        for name in lot:
            ox, oy = origin.get(name, centre)
            if tile is not None and try_tile(name, tile):
                moves.append(abs(tile[0] - ox) + abs(tile[1] - oy))
            elif not place(name, limit, True):
                fail(f"no tile takes {name}")

# ----------------------------------------------------------------------------
# Check every bel, then route
# ----------------------------------------------------------------------------
invalid = [name for name, cell in cells.items()
           if cell.bel is None or not ctx.isBelLocationValid(cell.bel, False)]
if invalid:
    fail(f"{len(invalid)} cells unplaced or on an illegal bel, first {invalid[0]}")

moves.sort()
summary = {
    "cells": len(cells),
    "tiles_with_mixed_resets": mixed,
    "flip_flops_placed_again": len(moves),
    "flip_flops_moved": sum(1 for move in moves if move > 0),
    "move_median_tiles": moves[len(moves) // 2] if moves else 0,
    "move_max_tiles": moves[-1] if moves else 0,
}
with open(report_path, "w") as handle:
    json.dump(summary, handle, indent=2)
print(f"legalise_resets: {summary}")

if not ctx.route():
    fail("the router did not complete")
