#!/usr/bin/env python3
# Test case writer

import argparse
import pathlib
import sys

import catalogue


def main():
    parser = argparse.ArgumentParser(description="Write a generated frame, model and configuration set.")
    parser.add_argument("case", nargs="?", choices=sorted(catalogue.CASES))
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=480)
    parser.add_argument("--out", type=pathlib.Path, help="directory for frame.rgb565, model.trees and config.json")
    parser.add_argument("--list", action="store_true", help="list the cases")
    arguments = parser.parse_args()

    if arguments.list or not arguments.case:
        for name in sorted(catalogue.CASES):
            print(name)
        return 0
    if not arguments.out:
        parser.error("--out is required")

    # build, check and write the case
    print(f"building {arguments.case} at {arguments.width}x{arguments.height}", flush=True)
    try:
        case = catalogue.build(arguments.case, arguments.width, arguments.height)
        result = catalogue.run(case)
    except (ValueError, AssertionError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    catalogue.write(case, arguments.out)
    print(f"{case['note']}")
    print(f"{catalogue.summary(result)}")
    print(f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
