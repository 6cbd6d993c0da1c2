#!/usr/bin/env python3
# Trees per window report

import argparse
import sys
import time

import catalogue

def main():
    parser = argparse.ArgumentParser(description="Print the average trees per window of every generated case.")
    parser.add_argument("--size", action="append", help="frame size such as 320x240, repeatable")
    parser.add_argument("--case", action="append", choices=sorted(catalogue.CASES), help="case, repeatable")
    arguments = parser.parse_args()
    sizes = [tuple(int(v) for v in text.split("x")) for text in arguments.size] if arguments.size else [(640, 480)]

    failures = 0
    print(f"{'case':18s} {'frame':>8s}  {'trees/window':>12s}  result", flush=True)
    for name in arguments.case or catalogue.CASES:
        for width, height in sizes:
            start = time.monotonic()
            try:
                case = catalogue.build(name, width, height)
                result = catalogue.run(case)
            except ValueError as error:
                print(f"{name:18s} {width:4d}x{height:<4d} {'':12s}  not defined: {error}", flush=True)
                continue
            except AssertionError as error:
                print(f"{name:18s} {width:4d}x{height:<4d} FAILED: {error}", flush=True)
                failures += 1
                continue
            header = result["header"]
            print(f"{name:18s} {width:4d}x{height:<4d} {result['average_trees']:12.3f}  "
                  f"{len(result['hits'])} hits, {header['record_count']} records, "
                  f"{time.monotonic() - start:.1f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
