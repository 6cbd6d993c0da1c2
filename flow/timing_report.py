#!/usr/bin/env python3
# Timing and utilization report

import argparse
import json
import os
import re
import sys

# Every clock that must be constrained, with its LPF frequency in MHz
CLOCKS = {
    "clk_sys": 100.0,
    "clk_core": 125.0,
    "clk_pix": 25.0,
    "cam0_pclk": 26.0,
    "cam1_pclk": 26.0,
}

# Clocks that may have no timed path, such as one that only drives an output DDR cell
OPTIONAL_CLOCKS = {"clk_sdram_shift": 100.0}

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
    ("IOLOGIC", "IOLOGIC"),
    ("SIOLOGIC", "SIOLOGIC"),
    ("PLL", "EHXPLLL"),
]


class ReportError(Exception):
    pass


def clock_name(net):
    # Strip the suffixes nextpnr adds to global and pad clock nets
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name.split(".")[-1]


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot be read: {error}")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: section '{section}' is missing")
    return report


def clocks_of(report, path):
    found = {}
    for net, figures in report["fmax"].items():
        try:
            found[clock_name(net)] = (float(figures["achieved"]), float(figures["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{path}: clock entry '{net}' cannot be parsed")
    return found


def check_log(path):
    problems = []
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        return [f"{path}: cannot be read: {error}"]
    # Judge only the analysis after routing, because the placer's estimate may fail first
    routed = text.rsplit("Routing complete", 1)
    if len(routed) < 2 or "Max frequency for clock" not in routed[1]:
        return [f"{path}: no routed timing analysis, the run did not finish"]
    if "Program finished normally" not in routed[1]:
        problems.append(f"{path}: nextpnr did not finish normally")
    for line in routed[1].splitlines():
        if re.search(r"hold.*violation|violation.*hold", line, re.IGNORECASE) and "0 Hold" not in line:
            problems.append(f"{path}: {line.strip()}")
        elif line.startswith("ERROR"):
            problems.append(f"{path}: {line.strip()}")
        elif re.search(r"\(FAIL at", line):
            problems.append(f"{path}: {line.strip()}")
    return problems


def check(report_path, log_path):
    problems = []
    report = load(report_path)
    found = clocks_of(report, report_path)

    print(f"timing: {report_path}")
    print(f"  {'clock':<12} {'Fmax MHz':>9} {'target':>8}  result")
    for clock, target in CLOCKS.items():
        if clock not in found:
            problems.append(f"clock {clock} has no timing figure")
            print(f"  {clock:<12} {'-':>9} {target:>8.1f}  MISSING")
            continue
        achieved, constraint = found[clock]
        verdict = "met"
        if abs(constraint - target) > 0.01 * target:
            problems.append(f"clock {clock} is constrained at {constraint:.2f} MHz, the plan says {target:.1f}")
            verdict = "WRONG CONSTRAINT"
        elif achieved < constraint:
            problems.append(f"clock {clock} reaches {achieved:.2f} MHz against {constraint:.2f}")
            verdict = "MISSED"
        print(f"  {clock:<12} {achieved:>9.2f} {constraint:>8.1f}  {verdict}")
    for clock in sorted(set(found) - set(CLOCKS)):
        achieved, constraint = found[clock]
        if clock in OPTIONAL_CLOCKS and abs(constraint - OPTIONAL_CLOCKS[clock]) <= 0.01 * constraint:
            if achieved < constraint:
                problems.append(f"clock {clock} reaches {achieved:.2f} MHz against {constraint:.2f}")
            print(f"  {clock:<12} {achieved:>9.2f} {constraint:>8.1f}  {'met' if achieved >= constraint else 'MISSED'}")
            continue
        problems.append(f"clock {clock} ({achieved:.2f} MHz against {constraint:.2f}) is not in the clock plan")

    print(f"  {'resource':<10} {'used':>7} {'of':>7}")
    utilization = report["utilization"]
    for label, cell in RESOURCES:
        figures = utilization.get(cell)
        if figures is None:
            problems.append(f"utilization of {cell} is missing")
            continue
        print(f"  {label:<10} {figures['used']:>7} {figures['available']:>7}")

    if log_path:
        problems.extend(check_log(log_path))
    return found, problems


def summary(paths):
    results = []
    for path in paths:
        log_path = os.path.join(os.path.dirname(path), "nextpnr.log")
        try:
            found, problems = check(path, log_path)
        except ReportError as error:
            found, problems = {}, [str(error)]
        results.append((path, found, problems))

    print("seeds:")
    header = "  " + f"{'run':<28}" + "".join(f"{clock:>11}" for clock in CLOCKS) + "  result"
    print(header)
    for path, found, problems in results:
        cells = "".join(f"{found[c][0]:>11.2f}" if c in found else f"{'-':>11}" for c in CLOCKS)
        print(f"  {os.path.dirname(path):<28}{cells}  {'met' if not problems else 'FAILED'}")
    first_met = not results[0][2]
    others_met = sum(1 for _path, _found, problems in results[1:] if not problems)
    if first_met and others_met >= 1:
        print(f"seeds: committed seed met, {others_met} of {len(results) - 1} others met")
        return 0
    print(f"seeds: FAILED, committed seed {'met' if first_met else 'missed'}, "
          f"{others_met} of {len(results) - 1} others met")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr report against the clock plan")
    parser.add_argument("--summary", action="store_true", help="compare several seeds")
    parser.add_argument("report")
    parser.add_argument("rest", nargs="*", help="nextpnr log, or further reports with --summary")
    args = parser.parse_args()

    if args.summary:
        sys.exit(summary([args.report] + args.rest))
    try:
        _found, problems = check(args.report, args.rest[0] if args.rest else None)
    except ReportError as error:
        problems = [str(error)]
    if not args.rest:
        problems.append("no nextpnr log given, hold results unchecked")
    for problem in problems:
        print(f"timing: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("timing: every clock met")


if __name__ == "__main__":
    main()
