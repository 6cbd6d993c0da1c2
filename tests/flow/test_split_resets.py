# Tests of the reset split

import json
import subprocess
import sys
from pathlib import Path

SPLIT = Path(__file__).resolve().parents[2] / "flow" / "split_resets.py"


def netlist(with_buffer=True):
    cells = {
        "ff": {"type": "TRELLIS_FF", "port_directions": {"LSR": "input", "DI": "input", "Q": "output"},
               "connections": {"LSR": [3], "DI": [4], "Q": [5]}},
        "lut": {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "Z": "output"},
                "connections": {"A": [3], "B": [5], "Z": [4]}},
    }
    if with_buffer:
        cells["buffer"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
                           "connections": {"CLKI": [2], "CE": ["1"], "CLKO": [3]}}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "cells": cells, "netnames": {}}}}


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(SPLIT), str(path)], capture_output=True, text=True)
    return result, json.loads(path.read_text())


def test_logic_load_moves_and_reset_pin_stays(tmp_path):
    result, design = run(tmp_path, netlist())
    assert result.returncode == 0
    cells = design["modules"]["top"]["cells"]
    assert cells["ff"]["connections"]["LSR"] == [3]
    assert cells["lut"]["connections"]["A"] == [2]
    assert "1 flip-flop loads kept, 1 loads moved" in result.stdout


def test_netlist_without_buffer_fails(tmp_path):
    result, _ = run(tmp_path, netlist(with_buffer=False))
    assert result.returncode != 0
