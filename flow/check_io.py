#!/usr/bin/env python3
# I/O register check of the routed netlist

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Check that SDRAM pins use I/O-cell registers")
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            netlist = json.load(handle)
        module = next(iter(netlist["modules"].values()))
        cells = list(module["cells"].values())
    except (OSError, ValueError, StopIteration, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"io: FAIL {args.routed} cannot be read as a routed netlist: {error!r}")

    # Name every pad net after its port bit. A netlist routed from a placed netlist lists no ports, so
    # top-level net names stand in for them there.
    net_to_port = {}
    for name, port in module.get("ports", {}).items():
        for index, bit in enumerate(port["bits"]):
            net_to_port[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    if not net_to_port:
        for name, net in module.get("netnames", {}).items():
            if "." in name or "$" in name:
                continue
            for index, bit in enumerate(net["bits"]):
                net_to_port.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")

    # Index the I/O logic cells by site
    logic_at = {}
    for cell in cells:
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            if bel:
                logic_at[re.sub(r"S?IOLOGIC", "PIO", bel)] = cell

    errors = []
    checked = 0
    for cell in cells:
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [])
        port = net_to_port.get(pad[0]) if pad else None
        if port is None or not port.startswith("sdram_"):
            continue
        checked += 1

        # Fail an unplaced pin, which would otherwise take any unplaced I/O logic cell as its own
        site = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if not site:
            errors.append(f"{port} is not placed")
            continue
        logic = logic_at.get(site)
        parameters = cell.get("parameters", {})
        logic_parameters = logic.get("parameters", {}) if logic else {}
        base = port.split("[")[0]

        # Check the cell that drives each kind of pin
        if base.endswith("_clk"):
            if parameters.get("DATAMUX_ODDR") != "IOLDO" or "ODDRX1" not in logic_parameters.get("MODE", ""):
                errors.append(f"{port} does not leave through an output DDR cell")
            continue
        if parameters.get("DATAMUX_OREG") != "IOLDO" or logic_parameters.get("OUTREG.OUTREGMODE") != "FF":
            errors.append(f"{port} output is not registered in its I/O cell")
        if base.endswith("_dq"):
            if parameters.get("TRIMUX_TSREG") != "IOLTO" or logic_parameters.get("TSREG.OUTREGMODE") != "FF":
                errors.append(f"{port} output enable is not registered in its I/O cell")

    if checked != 114:
        errors.append(f"{checked} SDRAM pins found, 114 expected")
    for error in errors:
        print(f"io: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"io: {checked} SDRAM pins registered in their I/O cells, clocks through output DDR cells")


if __name__ == "__main__":
    main()
