#!/usr/bin/env python3
"""Small PNG of a placed nextpnr-ecp5 design, tiles coloured by top-level unit."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232),
    (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
]
BACKGROUND = (255, 255, 255)
EMPTY_TILE = (232, 232, 232)
TOP_LEVEL = (127, 127, 127)
BLACK = (0, 0, 0)
PAD = (255, 255, 255)
PLL = (255, 0, 255)

PAD_TYPES = {"TRELLIS_IO"}
CLOCK_TYPES = {"DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "PCSCLKDIV"}


def grid_size(path):
    with open(path) as handle:
        tiles = json.load(handle)
    rows = cols = 0
    for name in tiles:
        match = re.search(r"R(\d+)C(\d+):", name)
        rows, cols = max(rows, int(match.group(1))), max(cols, int(match.group(2)))
    return cols + 1, rows + 1


def unit_of(name, depth=1):
    """Instance, depth levels down, that a flattened cell name belongs to, or None for top-level logic."""
    if name.startswith("$"):
        name = name.lstrip("$").split("$", 1)[-1]
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def placed_cells(netlist):
    cells = []
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel is None:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                raise ValueError(f"cell {name} has an unexpected BEL name {bel}")
            cells.append((name, cell["type"], int(match.group(1)), int(match.group(2))))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--tilegrid", default=TILEGRID)
    parser.add_argument("--key", help="markdown file for the colour key")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    try:
        cells = placed_cells(netlist)
    except ValueError as error:
        sys.exit(f"placement_png: {error}")
    if not cells:
        sys.exit(f"placement_png: {args.netlist} has no placed cells")
    columns, rows = grid_size(args.tilegrid)
    outside = [c for c in cells if c[2] >= columns or c[3] >= rows]
    if outside:
        sys.exit(f"placement_png: cell {outside[0][0]} lies outside the {columns} x {rows} grid")

    # Colours go to units by size, largest first
    sizes = Counter(unit_of(name, args.depth) for name, cell_type, _, _ in cells if cell_type not in PAD_TYPES)
    units = [unit for unit, _ in sizes.most_common() if unit is not None]
    # Units past the palette share the grey of top-level logic
    colour = {unit: PALETTE[index] if index < len(PALETTE) else TOP_LEVEL for index, unit in enumerate(units)}
    colour[None] = TOP_LEVEL

    fabric = defaultdict(Counter)
    markers = {}
    for name, cell_type, x, y in cells:
        if cell_type in PAD_TYPES:
            markers[(x, y)] = markers.get((x, y)) or "pad"
        elif cell_type == "EHXPLLL":
            markers[(x, y)] = "pll"
        elif cell_type in CLOCK_TYPES:
            markers.setdefault((x, y), "clock")
        else:
            fabric[(x, y)][unit_of(name, args.depth)] += 1

    width, height = args.width, args.height
    pixels = bytearray(BACKGROUND * (width * height))
    step_x, step_y = width / columns, height / rows

    def fill(x0, y0, x1, y1, rgb):
        for py in range(max(0, int(y0)), min(height, int(y1))):
            for px in range(max(0, int(x0)), min(width, int(x1))):
                offset = (py * width + px) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    def box(x, y, rgb, grow=0.0):
        x0, y0 = x * step_x - grow, y * step_y - grow
        x1, y1 = (x + 1) * step_x - 1 + grow, (y + 1) * step_y - 1 + grow
        fill(x0, y0, x1, y1, BLACK)
        fill(x0 + 1, y0 + 1, x1 - 1, y1 - 1, rgb)

    for x in range(columns):
        for y in range(rows):
            fill(x * step_x, y * step_y, (x + 1) * step_x - 1, (y + 1) * step_y - 1, EMPTY_TILE)
    for (x, y), counts in fabric.items():
        unit = counts.most_common(1)[0][0]
        fill(x * step_x, y * step_y, (x + 1) * step_x - 1, (y + 1) * step_y - 1, colour[unit])
    for (x, y), kind in markers.items():
        if kind == "pad":
            box(x, y, PAD)
        elif kind == "clock":
            box(x, y, BLACK)
    for (x, y), kind in markers.items():
        if kind == "pll":
            box(x, y, PLL, grow=step_x)

    write_png(args.png, width, height, pixels)

    def hexcode(rgb):
        return "#%02x%02x%02x" % rgb

    named = units[:len(PALETTE)]
    rest = "smaller units and top-level logic" if len(units) > len(named) else "top-level logic"
    key = ("Colour key: " + ", ".join(f"{unit} {hexcode(colour[unit])}" for unit in named)
           + f", {rest} {hexcode(TOP_LEVEL)}, I/O pads white boxes, PLLs magenta boxes,"
           " clock buffers and dividers black boxes, empty tiles light grey.")
    if args.key:
        with open(args.key, "w") as handle:
            handle.write(key + "\n")
    print(key)


if __name__ == "__main__":
    main()
