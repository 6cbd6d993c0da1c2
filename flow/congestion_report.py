#!/usr/bin/env python3
# Congestion summary of a router2 heatmap

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Summarize router2 congestion heatmaps by unit and by region")
    parser.add_argument("prefix", help="heatmap prefix given to --router2-heatmap")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels that name a unit")
    parser.add_argument("--block", type=int, default=8, help="tiles per side of a region")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    # Add the overused wires of each net to its unit
    units = collections.Counter()
    total = 0
    with open(f"{args.prefix}_congestion_by_net_{args.iteration}.csv") as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(.*),(\d+)$", line.strip())
            if not match:
                sys.exit(f"congestion: cannot parse net line {number}: {line.strip()}")
            name, count = match.group(1), int(match.group(2))
            unit = ".".join(re.split(r"\.(?![^\[]*\])", name)[:args.depth])
            units[re.sub(r"_(LUT4|TRELLIS|CCU2C|PFUMX|L6MUX).*$", "", unit)] += count
            total += count
    if total == 0:
        sys.exit("congestion: no overused wires in the net heatmap")
    print(f"congestion: iteration {args.iteration}, {total} overused wire uses")
    for unit, count in units.most_common(args.top):
        print(f"  {count:7d}  {100 * count / total:5.1f}%  {unit}")

    # Sum the overuse of each region, rows of the file being columns of the device
    with open(f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv") as handle:
        grid = [[int(v) for v in line.strip().rstrip(",").split(",")] for line in handle if line.strip()]
    width, height = len(grid), len(grid[0])
    print(f"congestion: overuse per {args.block}x{args.block} region, device row 0 at the top")
    for y in range(0, height, args.block):
        row = [sum(grid[x][y2] for x in range(x0, min(x0 + args.block, width))
                   for y2 in range(y, min(y + args.block, height)))
               for x0 in range(0, width, args.block)]
        print("  " + " ".join(f"{value:5d}" for value in row))


if __name__ == "__main__":
    main()
