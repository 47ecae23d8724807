# ============================================================================
# floorplan.py
# Station bands for the first placement
# ============================================================================
# Run inside nextpnr-ecp5 with --pre-place. Each station's finder pairs, ring
# writer and hit store are kept to a band of rows beside the left-edge pins
# of its four hit links, so that the wide buses of a station stay inside its
# band. The bands overlap, and every other unit is placed freely.

import re

# rows of each band, from the pin rows of the links (Y 11-20, 35-44, 47-56)
BANDS = {
    0: (0, 36),
    1: (26, 66),
    2: (52, 94),
}

UNITS = [
    re.compile(r"^g_station\[(\d)\]\."),
    re.compile(r"^g_store\[(\d)\]\."),
]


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

for station, (first, last) in BANDS.items():
    if last >= height:
        fail(f"band of station {station} ends at row {last}, the device has {height}")
    ctx.createRectangularRegion(f"station{station}", 0, first, width - 1, last)

constrained = {station: 0 for station in BANDS}
cell_iterator = iter(ctx.cells)
while True:
    try:
        name, cell = next(cell_iterator)
    except StopIteration:
        break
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
    print(f"floorplan: station {station}, {count} cells in rows {BANDS[station][0]} to {BANDS[station][1]}")
