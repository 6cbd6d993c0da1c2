#!/usr/bin/env python3
# Utilization per instance

import argparse
import json
import sys

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("FF", "TRELLIS_FF"), ("EBR", "DP16KD"),
           ("DPRAM", "TRELLIS_DPR16X4"), ("MULT18", "MULT18X18D")]


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    return {name.lstrip("\\"): entry["num_cells_by_type"] for name, entry in modules.items()}


def totals(modules, name, cache):
    # Add each submodule's totals once per instance
    if name in cache:
        return cache[name]
    count = {column: 0 for _, column in COLUMNS}
    for cell, number in modules[name].items():
        if cell in modules:
            for column, value in totals(modules, cell, cache).items():
                count[column] += number * value
        elif cell in count:
            count[cell] += number
    cache[name] = count
    return count


def walk(modules, name, depth, limit, multiplicity, cache, rows):
    rows.append((depth, name.split("$")[-1], multiplicity, totals(modules, name, cache)))
    if depth == limit:
        return
    for cell, number in sorted(modules[name].items()):
        if cell in modules:
            walk(modules, cell, depth + 1, limit, number, cache, rows)


def main():
    parser = argparse.ArgumentParser(description="Tabulate a hierarchical yosys stat -json report")
    parser.add_argument("report")
    parser.add_argument("--top", default="detector_top")
    parser.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()

    modules = load(arguments.report)
    if arguments.top not in modules:
        sys.exit(f"tabulate: no module {arguments.top} in {arguments.report}")

    # Print one row per instance with its submodules included. A carry cell holds two LUTs and a
    # 16x4 distributed RAM four.
    rows = []
    walk(modules, arguments.top, 0, arguments.depth, 1, {}, rows)
    print("| Instance | Copies | " + " | ".join(label for label, _ in COLUMNS) + " | LUT equivalent |")
    print("|---|" + "---|" * (len(COLUMNS) + 2))
    for depth, path, copies, count in rows:
        equivalent = count["LUT4"] + 2 * count["CCU2C"] + 4 * count["TRELLIS_DPR16X4"]
        cells = " | ".join(f"{count[column]:,}" for _, column in COLUMNS)
        print(f"| {'. ' * depth}{path} | {copies} | {cells} | {equivalent:,} |")


if __name__ == "__main__":
    main()
