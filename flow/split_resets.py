#!/usr/bin/env python3
# Reset nets split between global and fabric loads

import argparse
import collections
import json
import sys

# Leave on the global network only the flip-flop pins that the slice feeds from it
GLOBAL_PINS = {("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "CLK")}


def main():
    parser = argparse.ArgumentParser(
        description="Move every load of a DCCA-buffered reset that is not a flip-flop's LSR or clock back to "
                    "the buffer's input, because nextpnr routes a global net into a LUT input through wires "
                    "that the router can then no longer use")
    parser.add_argument("netlist", help="yosys JSON netlist, rewritten in place")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"split_resets: expected one top module in {args.netlist}, found {len(tops)}")
    module = tops[0]

    # Map each buffer's output bit to its input bit
    buffers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            output, source = cell["connections"]["CLKO"], cell["connections"]["CLKI"]
            if len(output) != 1 or len(source) != 1 or not isinstance(source[0], int):
                sys.exit(f"split_resets: buffer {name} has an unexpected connection")
            buffers[output[0]] = source[0]
    if not buffers:
        sys.exit(f"split_resets: no DCCA buffer in {args.netlist}")

    # Reconnect the other loads
    moved = collections.Counter()
    kept = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] == "DCCA":
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for index, bit in enumerate(bits):
                if bit in buffers:
                    if (cell["type"], port) in GLOBAL_PINS:
                        kept[bit] += 1
                    else:
                        bits[index] = buffers[bit]
                        moved[bit] += 1
    for bit in buffers:
        print(f"split_resets: buffer output {bit}: {kept[bit]} flip-flop loads kept, {moved[bit]} loads moved")

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
