# ============================================================================
# floorplan.py
# Station bands for the first placement
# ============================================================================
# Run inside nextpnr-ecp5 with --pre-place. FLOORPLAN=bands keeps each
# station's finder pairs, ring writer and hit store to a band of rows beside
# the left-edge pins of its four hit links, so that the wide buses of a
# station stay inside its band. The bands overlap, and every other unit is
# placed freely. FLOORPLAN=multipliers puts the multipliers of each station's
# finders into a multiplier row of their own and leaves the logic free.

import os
import re

# rows of each band, from the pin rows of the links (Y 11-20, 35-44, 47-56)
BANDS = {
    0: (0, 36),
    1: (26, 66),
    2: (52, 94),
}

# multiplier row of each station, next to its links
ROWS = {
    0: 10,
    1: 34,
    2: 58,
}

UNITS = [
    re.compile(r"^g_station\[(\d)\]\."),
    re.compile(r"^g_store\[(\d)\]\."),
]

MODE = os.environ.get("FLOORPLAN", "bands")


def fail(message):
    raise SystemExit(f"floorplan: {message}")


width = 0
height = 0
bel_iterator = iter(ctx.getBels())
while True:
    try:
        bel = next(bel_iterator)
    except StopIteration:
        break
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)

if MODE == "bands":
    regions = BANDS
elif MODE == "multipliers":
    regions = {station: (row, row) for station, row in ROWS.items()}
else:
    fail(f"unknown floorplan {MODE!r}")

for station, (first, last) in regions.items():
    if last >= height:
        fail(f"region of station {station} ends at row {last}, the device has {height}")
    ctx.createRectangularRegion(f"station{station}", 0, first, width - 1, last)

constrained = {station: 0 for station in BANDS}
cell_iterator = iter(ctx.cells)
while True:
    try:
        name, cell = next(cell_iterator)
    except StopIteration:
        break
    if MODE == "multipliers" and cell.type != "MULT18X18D":
        continue
    for pattern in UNITS:
        match = pattern.match(name)
        if match:
            station = int(match.group(1))
            if station not in BANDS:
                fail(f"cell {name} names station {station}")
            ctx.constrainCellToRegion(name, f"station{station}")
            constrained[station] += 1
            break

for station, count in constrained.items():
    if count == 0:
        fail(f"no cell of station {station} found")
    print(f"floorplan: station {station}, {count} cells in rows {regions[station][0]} to {regions[station][1]}")
