#!/usr/bin/env python3
# Placement picture

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Colours of the top-level instances, in order of first match
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
]
BACKGROUND = (24, 24, 24)
EMPTY_TILE = (48, 48, 48)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed netlist into a PNG")
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a colour group")
    args = parser.parse_args()

    with open(args.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))

    # Count the cells of each group in each tile
    tiles = collections.defaultdict(collections.Counter)
    groups = collections.Counter()
    max_x = max_y = 0
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        max_x, max_y = max(max_x, x), max(max_y, y)
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW",
                            "ALU54B", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
            group = group_of(name, args.depth)
            tiles[(x, y)][group] += 1
            groups[group] += 1

    colours = {group: PALETTE[index % len(PALETTE)] for index, (group, _count) in enumerate(groups.most_common())}
    width, height = (max_x + 1) * args.scale, (max_y + 1) * args.scale
    pixels = [BACKGROUND] * (width * height)
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[(y * args.scale + dy) * width + x * args.scale + dx] = colour
    write_png(args.png, width, height, pixels)

    print(f"placement: {args.png}, {width}x{height} pixels, {len(tiles)} tiles used")
    for group, count in groups.most_common():
        print(f"  rgb{colours[group]}  {count:>7}  {group}")


if __name__ == "__main__":
    sys.exit(main())
