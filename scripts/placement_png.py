#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 JSON as a small PNG, one colour per top-level unit."""
import json
import re
import struct
import sys
import zlib

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
]


def unit_of(cell_name):
    name = cell_name.lstrip("\\")
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return head


def main(routed, png, legend_path):
    netlist = json.load(open(routed))
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    cells = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            cells.append((int(m.group(1)), int(m.group(2)), unit_of(name)))
    if not cells:
        sys.exit("placement_png: no placed cells in the netlist")
    width = max(c[0] for c in cells) + 1
    height = max(c[1] for c in cells) + 1
    counts = {}
    for _, _, unit in cells:
        counts[unit] = counts.get(unit, 0) + 1

    # units too small to see share one colour
    units = [u for u in sorted(counts, key=lambda u: -counts[u]) if counts[u] >= 100][:len(COLOURS)]
    palette = {u: COLOURS[i] for i, u in enumerate(units)}
    other = (128, 128, 128)

    # a tile takes the colour of the unit with most cells in it
    tiles = {}
    for x, y, unit in cells:
        tally = tiles.setdefault((x, y), {})
        tally[unit] = tally.get(unit, 0) + 1
    scale = 4
    image = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    for (x, y), tally in tiles.items():
        colour = palette.get(max(tally, key=tally.get), other)
        for dy in range(scale):
            for dx in range(scale):
                image[y * scale + dy][x * scale + dx] = colour
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(legend_path, "w") as legend:
        for unit in units:
            legend.write(f"{unit}\trgb{palette[unit]}\t{counts[unit]} cells\n")
        rest = sum(n for u, n in counts.items() if u not in palette)
        legend.write(f"other\trgb{other}\t{rest} cells\n")

if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG OUT_LEGEND")
    main(*sys.argv[1:])
