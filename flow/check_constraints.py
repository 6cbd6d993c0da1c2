#!/usr/bin/env python3
# Constraint check against the netlist and the clock plan

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pins  # noqa: E402
import timing_report  # noqa: E402

# Every FREQUENCY line the LPF must hold, in MHz
FREQUENCIES = {"clk_osc": 25.0, **timing_report.CLOCKS, **timing_report.OPTIONAL_CLOCKS}

# The board's bank supplies, kept apart from the generator so that each checks the other
BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33", 6: "LVCMOS33", 7: "LVCMOS18"}

STATEMENTS = [
    ("block", re.compile(r'^BLOCK (RESETPATHS|ASYNCPATHS)$')),
    ("frequency", re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz$')),
    ("locate", re.compile(r'^LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)"$')),
    ("iobuf", re.compile(r'^IOBUF PORT "([^"]+)" IO_TYPE=([A-Z0-9_]+)$')),
]


def parse_lpf(path):
    entries = {"frequency": {}, "locate": {}, "iobuf": {}}
    errors = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if not line.endswith(";"):
                errors.append(f"{path}:{number}: statement without a semicolon")
                continue
            line = line[:-1].strip()
            for kind, pattern in STATEMENTS:
                match = pattern.match(line)
                if match:
                    break
            else:
                errors.append(f"{path}:{number}: statement not understood: {line}")
                continue
            if kind == "frequency":
                name = match.group(2)
                if name in entries["frequency"]:
                    errors.append(f"{path}:{number}: second FREQUENCY for {name}")
                entries["frequency"][name] = float(match.group(3))
            elif kind in ("locate", "iobuf"):
                name = match.group(1)
                if name in entries[kind]:
                    errors.append(f"{path}:{number}: second {kind.upper()} for {name}")
                entries[kind][name] = match.group(2)
    return entries, errors


def netlist_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get("detector_top")
    if module is None:
        sys.exit(f"constraints: {path} holds no detector_top")
    names = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        # Name bus bits as nextpnr does, and single-bit ports without an index
        names.extend([name] if width == 1 and not port.get("upto") and "offset" not in port
                     else [f"{name}[{i + port.get('offset', 0)}]" for i in range(width)])
    return names


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the netlist ports and the clock plan")
    parser.add_argument("netlist")
    parser.add_argument("lpf")
    args = parser.parse_args()

    print(f"constraints: checking {args.lpf} against {args.netlist}")
    entries, errors = parse_lpf(args.lpf)
    ports = netlist_ports(args.netlist)
    database = pins.load_pins()

    # Check every clock frequency
    for clock, target in FREQUENCIES.items():
        value = entries["frequency"].get(clock)
        if value is None:
            errors.append(f"clock {clock} has no FREQUENCY")
        elif abs(value - target) > 1e-6:
            errors.append(f"clock {clock} is constrained at {value} MHz, the plan says {target}")
    for clock in sorted(set(entries["frequency"]) - set(FREQUENCIES)):
        errors.append(f"FREQUENCY for {clock}, which is not in the clock plan")

    # Check every port's pin and I/O standard
    for port in ports:
        pin = entries["locate"].get(port)
        standard = entries["iobuf"].get(port)
        if pin is None:
            errors.append(f"port {port} has no LOCATE")
            continue
        if standard is None:
            errors.append(f"port {port} has no IO_TYPE")
        if pin not in database:
            errors.append(f"port {port} is on {pin}, which is not an I/O pin of the package")
            continue
        bank = database[pin]["bank"]
        expected = BANK_STANDARD.get(bank)
        if expected is None:
            errors.append(f"port {port} is on {pin} in bank {bank}, which the plan leaves unused")
        elif standard is not None and standard != expected:
            errors.append(f"port {port} is {standard} on {pin}, but bank {bank} runs {expected}")
    for name in sorted(set(entries["locate"]) - set(ports)):
        errors.append(f"LOCATE for {name}, which is not a port of detector_top")
    used = {}
    for port, pin in entries["locate"].items():
        if pin in used:
            errors.append(f"pin {pin} carries both {used[pin]} and {port}")
        used[pin] = port

    for error in errors:
        print(f"constraints: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"constraints: {len(ports)} ports and {len(FREQUENCIES)} clocks checked")


if __name__ == "__main__":
    main()
