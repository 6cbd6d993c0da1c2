# I/O register check

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "check_io.py")


def netlist(registered=True):
    ports, cells = {}, {}
    bit = 10

    # Build the 114 SDRAM pins of both parts, each on its own site
    names = []
    for part in "ab":
        names += [f"sdram_{part}_clk", f"sdram_{part}_cke", f"sdram_{part}_cs_n", f"sdram_{part}_ras_n",
                  f"sdram_{part}_cas_n", f"sdram_{part}_we_n"]
        names += [f"sdram_{part}_ba[{i}]" for i in range(2)] + [f"sdram_{part}_addr[{i}]" for i in range(13)]
        names += [f"sdram_{part}_dqm[{i}]" for i in range(4)] + [f"sdram_{part}_dq[{i}]" for i in range(32)]
    for index, name in enumerate(names):
        ports[name] = {"direction": "output", "bits": [bit]}
        site = f"X{index}/Y0/"
        clock = name.endswith("_clk")
        data = "_dq[" in name
        io_parameters = {"DATAMUX_ODDR": "IOLDO"} if clock else {"DATAMUX_OREG": "IOLDO"}
        if data:
            io_parameters["TRIMUX_TSREG"] = "IOLTO"
        logic_parameters = {"MODE": "IDDRX1_ODDRX1"} if clock else {"OUTREG.OUTREGMODE": "FF", "MODE": "IREG_OREG"}
        if data:
            logic_parameters["TSREG.OUTREGMODE"] = "FF"
        cells[name] = {"type": "TRELLIS_IO", "attributes": {"NEXTPNR_BEL": site + "PIOA"},
                       "parameters": io_parameters, "connections": {"B": [bit]}}
        cells[name + "$IOL"] = {"type": "SIOLOGIC", "attributes": {"NEXTPNR_BEL": site + "SIOLOGICA"},
                                "parameters": logic_parameters, "connections": {}}
        bit += 1
    if not registered:
        cells["sdram_b_addr[3]"]["parameters"] = {}
    return {"modules": {"top": {"ports": ports, "cells": cells}}}


def run(tmp_path, data):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(data))
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def test_registered_pins_pass(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout


def test_unregistered_pin_fails(tmp_path):
    result = run(tmp_path, netlist(registered=False))
    assert result.returncode == 1
    assert "sdram_b_addr[3] output is not registered" in result.stdout


def test_unplaced_pin_fails(tmp_path):
    data = netlist()
    cells = data["modules"]["top"]["cells"]
    del cells["sdram_a_dq[5]"]["attributes"]["NEXTPNR_BEL"]
    del cells["sdram_a_dq[5]$IOL"]["attributes"]["NEXTPNR_BEL"]
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "sdram_a_dq[5] is not placed" in result.stdout


def test_netlist_without_cells_fails(tmp_path):
    result = run(tmp_path, {"modules": {"top": {"ports": {}}}})
    assert result.returncode == 1
    assert "cannot be read as a routed netlist" in result.stderr
