#!/usr/bin/env python3
"""Congestion map of a global route: the wires of the router's segments per
gcell and layer against the layer's tracks there, by region of the floorplan,
with a picture (PNG). Tracks are counted from the layer's pitch, less the macros'
obstructions (M1 to M4) and the M7 bands, before the router's margins; overflow
itself is the router's report, not this script's."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import Def, Lef, KIT, find_macros, box_of, m7_bands  # noqa: E402

# Preferred direction and pitch (um) of the signal layers, from the kit's
# technology LEF
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_LAYERS = ("M2", "M3", "M4")


def read_segments(path):
    """Yields (layer, x1, y1, x2, y2) in database units for each wire segment."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[2] != words[5]:
                continue
            yield words[2], int(words[0]), int(words[1]), int(words[3]), int(words[4])


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    """Blue below half, through green and yellow to red at 100%, magenta above."""
    if share is None:
        return (40, 40, 40)
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 210, 30)), (1.0, (220, 30, 30)),
             (1.2, (230, 40, 230))]
    share = max(0.0, min(share, 1.2))
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if share <= b:
            t = (share - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True, help="segments written by the router (write_global_route_segments)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage: die, macros, M7 bands")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell in the picture")
    parser.add_argument("--hot", type=float, default=0.9, help="share of the tracks above which a gcell counts as hot")
    args = parser.parse_args()

    layout = Def(args.floorplan)
    lef = Lef([os.path.join(KIT, m + ".lef") for m in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")])
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die

    segments = list(read_segments(args.segments))
    if not segments:
        print("congestion map: FAIL, no segments in %s" % args.segments)
        return 1
    # Segments join gcell centres: the smallest centre is half a gcell.
    half = min(min(s[1] for s in segments), min(s[2] for s in segments))
    gcell = 2 * half
    columns = int(round((x1 - x0) * dbu / gcell))
    rows = int(round((y1 - y0) * dbu / gcell))
    gcell_um = gcell / dbu

    usage = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    for layer, ax, ay, bx, by in segments:
        if layer not in usage:
            continue
        ca, ra = (ax - half) // gcell, (ay - half) // gcell
        cb, rb = (bx - half) // gcell, (by - half) // gcell
        grid = usage[layer]
        for r in range(min(ra, rb), max(ra, rb) + 1):
            for c in range(min(ca, cb), max(ca, cb) + 1):
                if 0 <= r < rows and 0 <= c < columns:
                    grid[r][c] += 1

    # Tracks of each layer in each gcell, less what macros and the M7 bands block
    macros = []
    for pattern, (master, names, count) in find_macros(layout, lef).items():
        macros.extend(box_of(layout, lef, n) for n in names)
    bands = m7_bands(layout)

    def covered(c, r, boxes):
        gx0, gy0 = x0 + c * gcell_um, y0 + r * gcell_um
        gx1, gy1 = gx0 + gcell_um, gy0 + gcell_um
        return any(bx0 < gx1 and bx1 > gx0 and by0 < gy1 and by1 > gy0 and
                   (min(bx1, gx1) - max(bx0, gx0)) * (min(by1, gy1) - max(by0, gy0)) >= 0.5 * gcell_um ** 2
                   for bx0, by0, bx1, by1 in boxes)

    under_macro = [[covered(c, r, macros) for c in range(columns)] for r in range(rows)]
    m7_blocked = [any(x0 + (c + 0.5) * gcell_um > a and x0 + (c + 0.5) * gcell_um < b for a, b in bands)
                  for c in range(columns)]

    def capacity(layer, r, c):
        if layer in MACRO_LAYERS and under_macro[r][c]:
            return 0.0
        if layer == "M7" and m7_blocked[c]:
            return 0.0
        return gcell_um / LAYERS[layer][1]

    # Regions of the floorplan: the LLR column on the west with its pin channel,
    # the north and south macro rows, the lane array between them, the east strip
    llr = [box_of(layout, lef, n) for n in find_macros(layout, lef)["*llr_bank*u_macro"][1]]
    north = [b for b in macros if b[3] > (y0 + y1) / 2 and b not in llr]
    south = [b for b in macros if b[1] < (y0 + y1) / 2 and b not in llr]
    west_end = max(b[2] for b in llr) + 15.0 if llr else x0
    east_start = max(b[2] for b in north + south) if north + south else x1
    north_y = min(b[1] for b in north) if north else y1
    south_y = max(b[3] for b in south) if south else y0

    def region(c, r):
        x, y = x0 + (c + 0.5) * gcell_um, y0 + (r + 0.5) * gcell_um
        if x < west_end:
            return "west: LLR banks and channel"
        if x > east_start:
            return "east strip"
        if y > north_y:
            return "north macro row"
        if y < south_y:
            return "south macro row"
        return "lane array"

    names = ["west: LLR banks and channel", "north macro row", "lane array", "south macro row", "east strip"]
    stats = {(n, l): [0.0, 0.0, 0, 0] for n in names for l in list(LAYERS) + ["all"]}
    share_map = [[None] * columns for _ in range(rows)]
    for r in range(rows):
        for c in range(columns):
            name = region(c, r)
            used_all = cap_all = 0.0
            for layer in LAYERS:
                cap = capacity(layer, r, c)
                used = usage[layer][r][c]
                used_all += used
                cap_all += cap
                if cap > 0:
                    entry = stats[(name, layer)]
                    entry[0] += used
                    entry[1] += cap
                    entry[2] += 1
                    entry[3] += used / cap > args.hot
            if cap_all > 0:
                share = used_all / cap_all
                share_map[r][c] = share
                entry = stats[(name, "all")]
                entry[0] += used_all
                entry[1] += cap_all
                entry[2] += 1
                entry[3] += share > args.hot

    print("congestion map: gcell %.2f um, %d x %d, die %.2f x %.2f um" % (gcell_um, columns, rows, x1 - x0, y1 - y0))
    print("region boundaries: west channel ends at x %.2f, east strip from x %.2f, south row below y %.2f, "
          "north row above y %.2f um" % (west_end, east_start, south_y, north_y))
    header = "%-28s" % "usage of tracks (%), hot" + "".join("%13s" % l for l in list(LAYERS) + ["all"])
    print(header)
    for name in names:
        cells = []
        for layer in list(LAYERS) + ["all"]:
            used, cap, count, hot = stats[(name, layer)]
            cells.append("%6.1f %5.1f%%" % (100.0 * used / cap, 100.0 * hot / count) if cap else "%13s" % "-")
        print("%-28s" % name + "".join("%13s" % c for c in cells))
    print("hot: share of the region's gcells whose wires fill more than %.0f%% of the tracks" % (100 * args.hot))

    if args.png:
        scale = args.scale
        pixels = []
        for r in reversed(range(rows)):
            row = []
            for c in range(columns):
                row.extend([colour(share_map[r][c])] * scale)
            for _ in range(scale):
                pixels.append(row)
        # Macro outlines in white
        width, height = columns * scale, rows * scale
        grid = [list(p) for p in pixels]
        for bx0, by0, bx1, by1 in macros:
            px0, px1 = int((bx0 - x0) / gcell_um * scale), min(width - 1, int((bx1 - x0) / gcell_um * scale))
            py0, py1 = height - 1 - min(height - 1, int((by1 - y0) / gcell_um * scale)), height - 1 - int((by0 - y0) / gcell_um * scale)
            for px in range(px0, px1 + 1):
                grid[py0][px] = grid[py1][px] = (255, 255, 255)
            for py in range(py0, py1 + 1):
                grid[py][px0] = grid[py][px1] = (255, 255, 255)
        write_png(args.png, width, height, grid)
        print("picture: %s, %d x %d pixels; blue under 50%%, green, yellow at 80%%, red at 100%%, magenta above; "
              "macros outlined" % (args.png, width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
