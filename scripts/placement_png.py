#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Draw a routed design's placement as a small PNG
# ============================================================================
"""Usage: placement_png.py ROUTED_JSON OUT_PNG [--scale N]

Each placed cell colours its tile by the top-level unit that owns it.
"""

import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
    (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]
BACKGROUND = (24, 24, 24)


def unit_of(cell_name):
    name = cell_name.lstrip("\\")
    if name.startswith("$nextpnr_CCU2C"):
        return "carry ends (nextpnr)"
    if "$tr_io" in name or name.startswith("$gbuf"):
        return "I/O and clock buffers"
    if not re.search(r"[./]", name):
        return "top level"
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[\d+\]$|_\d+$", "", head)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    scale = int(sys.argv[sys.argv.index("--scale") + 1]) if "--scale" in sys.argv else 4
    design = json.load(open(sys.argv[1]))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    # placed cells
    tiles = {}
    units = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        units.setdefault(unit, len(units) % len(PALETTE))
        tiles[(x, y)] = units[unit]
    if not tiles:
        sys.exit("placement_png: no placed cell in " + sys.argv[1])

    # image
    width = (max(x for x, _ in tiles) + 2) * scale
    height = (max(y for _, y in tiles) + 2) * scale
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), colour in tiles.items():
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = PALETTE[colour]
    write_png(sys.argv[2], width, height, pixels)

    for unit, colour in sorted(units.items(), key=lambda item: item[1]):
        print(f"{unit:32s} rgb{PALETTE[colour]}")


if __name__ == "__main__":
    main()
