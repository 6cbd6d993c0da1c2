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


# Parts of the check that can be run alone
PARTS = ("frequency", "hold", "relations")

HOLD_LINE = re.compile(r"(?:ERROR|Warning): Hold(?:/min)? time violation for (?:clock|path) (.*):$")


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


def check_log(path, parts):
    # Give every problem a cause, the clock or kind of check it concerns, so that a listed miss
    # can name the causes it stands for
    problems = []
    hold = {"violations": 0, "worst": None, "pairs": []}
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        return [("log", f"{path} cannot be read: {error}")], None
    # Judge only the analysis after routing, because the placer's estimate may fail first
    routed = text.rsplit("Routing complete", 1)
    if len(routed) < 2 or "Max frequency for clock" not in routed[1]:
        return [("log", f"{path} has no routed timing analysis, the run did not finish")], None
    if "Program finished normally" not in routed[1]:
        problems.append(("log", f"{path}: nextpnr did not finish normally"))

    # Take the hold section of the last analysis only, because nextpnr prints its paths twice
    lines = routed[1].splitlines()
    in_hold = False
    counted = 0
    for line in lines:
        count = re.match(r"Info: (\d+) Hold/min time violations", line)
        if count:
            counted = int(count.group(1))
            hold = {"violations": 0, "worst": None, "pairs": []}
            in_hold = True
            continue
        pair = HOLD_LINE.match(line)
        if pair:
            hold["pairs"].append(pair.group(1))
            continue
        slack = re.match(r"Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+) Source", line)
        if in_hold and slack:
            total = float(slack.group(2))
            hold["worst"] = total if hold["worst"] is None else min(hold["worst"], total)
            continue
        if line.startswith("Info: Max frequency for clock"):
            in_hold = False

    # Count the violations printed when the count line is missing or short, so none passes unseen
    hold["violations"] = max(counted, len(hold["pairs"]))

    # Sort the errors and failures of the log by cause
    for line in lines:
        if HOLD_LINE.match(line):
            continue
        clock = re.search(r"Max frequency for clock +'([^']+)'.*\(FAIL at", line)
        related = re.search(r"Max frequency for \S+ \S+ +-> .*\(FAIL at", line)
        if clock:
            if "frequency" in parts:
                problems.append((f"{clock_name(clock.group(1))} frequency", line.strip()))
        elif related:
            if "relations" in parts:
                problems.append(("clock relation", line.strip()))
        elif line.startswith("ERROR") or re.search(r"\(FAIL at", line):
            problems.append(("nextpnr", line.strip()))

    # Clocks that nextpnr relates through fabric logic get the clock-to-clock delay with the wrong
    # sign in its hold check (tests/flow/test_hold_planted.py), so any such pair fails here
    if "relations" in parts:
        for line in lines:
            if line.startswith("Info: Clock to clock delay"):
                problems.append(("clock relation", "clocks related through fabric logic, hold not judged: "
                                 + line[len("Info: "):].strip()))
    if "hold" in parts and hold["violations"]:
        worst = f", worst path total {hold['worst']:.2f} ns" if hold["worst"] is not None else ""
        problems.append(("hold", f"{hold['violations']} hold violation(s) reported{worst}: "
                         + "; ".join(sorted(set(hold["pairs"])))))
    return problems, hold


def print_hold(hold):
    print("  hold: nextpnr checks every register pair on one clock, and on two clocks that it traces")
    print("        to one common net, with the routed delay of each clock net to its register.")
    print("        It cannot check the skew of the global clock networks, which it models without")
    print("        delay, hold at the pins, or paths between clocks that it does not relate.")
    if hold is None:
        print("  hold: NOT CHECKED, the log has no routed analysis")
    elif hold["violations"]:
        worst = f", worst path total {hold['worst']:.2f} ns" if hold["worst"] is not None else ""
        print(f"  hold: FAILED, {hold['violations']} violation(s){worst}")
    else:
        print("  hold: no hold violation reported")


def check_frequencies(report_path, plan):
    problems = []
    report = load(report_path)
    found = clocks_of(report, report_path)

    print(f"timing: {report_path}")
    print(f"  {'clock':<15} {'Fmax MHz':>9} {'target':>8}  result")
    for clock, target in plan.items():
        if clock not in found:
            problems.append((f"{clock} missing", "the report has no timing figure for it"))
            print(f"  {clock:<15} {'-':>9} {target:>8.1f}  MISSING")
            continue
        achieved, constraint = found[clock]
        verdict = "met"
        if abs(constraint - target) > 0.01 * target:
            problems.append((f"{clock} constraint", f"constrained at {constraint:.2f} MHz, the plan says {target:.1f}"))
            verdict = "WRONG CONSTRAINT"
        elif achieved < constraint:
            problems.append((f"{clock} frequency", f"reaches {achieved:.2f} MHz against {constraint:.2f}"))
            verdict = "MISSED"
        print(f"  {clock:<15} {achieved:>9.2f} {constraint:>8.1f}  {verdict}")

    # Show an optional clock without a figure, because it then has no timed path at all
    for clock, target in OPTIONAL_CLOCKS.items():
        if clock not in found:
            print(f"  {clock:<15} {'-':>9} {target:>8.1f}  no timed path")
    for clock in sorted(set(found) - set(plan)):
        achieved, constraint = found[clock]
        if clock in OPTIONAL_CLOCKS:
            verdict = "met"
            if abs(constraint - OPTIONAL_CLOCKS[clock]) > 0.01 * OPTIONAL_CLOCKS[clock]:
                problems.append((f"{clock} constraint", f"constrained at {constraint:.2f} MHz, "
                                 f"the plan says {OPTIONAL_CLOCKS[clock]:.1f}"))
                verdict = "WRONG CONSTRAINT"
            elif achieved < constraint:
                problems.append((f"{clock} frequency", f"reaches {achieved:.2f} MHz against {constraint:.2f}"))
                verdict = "MISSED"
            print(f"  {clock:<15} {achieved:>9.2f} {constraint:>8.1f}  {verdict}")
            continue
        problems.append((f"{clock} unplanned", f"{achieved:.2f} MHz against {constraint:.2f}, "
                         "not in the clock plan"))
        print(f"  {clock:<15} {achieved:>9.2f} {constraint:>8.1f}  NOT PLANNED")

    print(f"  {'resource':<10} {'used':>7} {'of':>7}")
    utilization = report["utilization"]
    for label, cell in RESOURCES:
        figures = utilization.get(cell)
        if figures is None:
            problems.append(("utilization", f"{cell} is missing from the report"))
            continue
        print(f"  {label:<10} {figures['used']:>7} {figures['available']:>7}")

    # Give the shortest routed path on each clock, which the skew of its global network must not pass
    if "detailed_net_timings" in report:
        shortest = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["event"] == net["event"] and net["event"] != "<async>":
                    clock = clock_name(net["event"].split(" ", 1)[-1])
                    low = float(endpoint["delay"][0])
                    if clock not in shortest or low < shortest[clock][0]:
                        shortest[clock] = (low, f"{endpoint['cell']}.{endpoint['port']}")
        for clock, (low, where) in sorted(shortest.items()):
            print(f"  shortest {clock:<12} {low:5.2f} ns to {where}")
    return found, problems


def check(report_path, log_path, clocks=None, parts=PARTS):
    problems = []
    found = {}
    plan = clocks if clocks is not None else CLOCKS
    if "frequency" in parts:
        try:
            found, problems = check_frequencies(report_path, plan)
        except ReportError as error:
            problems.append(("report", str(error)))
    hold = None
    if not log_path:
        problems.append(("log", "no nextpnr log given, so the routed analysis is unchecked"))
    else:
        log_problems, hold = check_log(log_path, parts)
        problems.extend(log_problems)
    if "hold" in parts:
        print_hold(hold)
    return found, problems, hold


def summary(paths):
    results = []
    for path in paths:
        log_path = os.path.join(os.path.dirname(path), "nextpnr.log")
        found, problems, hold = check(path, log_path)
        for cause, text in problems:
            print(f"timing: FAIL {cause}: {text}")
        results.append((path, found, problems, hold))

    print("seeds:")
    header = "  " + f"{'run':<28}" + "".join(f"{clock:>11}" for clock in CLOCKS) + f"{'hold':>24}  result"
    print(header)
    for path, found, problems, hold in results:
        cells = "".join(f"{found[c][0]:>11.2f}" if c in found else f"{'-':>11}" for c in CLOCKS)
        if hold is None:
            held = "not checked"
        elif hold["violations"]:
            held = f"{hold['violations']} violations"
        else:
            held = "none reported"
        print(f"  {os.path.dirname(path):<28}{cells}{held:>24}  {'met' if not problems else 'FAILED'}")
    first_met = not results[0][2]
    others_met = sum(1 for _path, _found, problems, _hold in results[1:] if not problems)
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
    parser.add_argument("--clock", action="append", metavar="NAME:MHZ",
                        help="check these clocks instead of the clock plan (for small test designs)")
    parser.add_argument("--part", action="append", choices=PARTS,
                        help="check only this part: clock frequencies, hold, or clocks related through "
                             "fabric logic (default all)")
    parser.add_argument("rest", nargs="*", help="nextpnr log, or further reports with --summary")
    args = parser.parse_args()
    clocks = None
    if args.clock:
        try:
            clocks = {name: float(mhz) for name, mhz in (item.split(":") for item in args.clock)}
        except ValueError:
            sys.exit(f"timing: cannot read --clock {args.clock}")
    parts = tuple(args.part) if args.part else PARTS

    if args.summary:
        sys.exit(summary([args.report] + args.rest))
    _found, problems, _hold = check(args.report, args.rest[0] if args.rest else None, clocks, parts)
    for cause, text in problems:
        print(f"timing: FAIL {cause}: {text}")
    if problems:
        sys.exit(1)
    judged = {"frequency": "every clock met", "hold": "no hold violation reported",
              "relations": "no clocks related through fabric logic"}
    print("timing: " + ", ".join(judged[part] for part in PARTS if part in parts))


if __name__ == "__main__":
    main()
