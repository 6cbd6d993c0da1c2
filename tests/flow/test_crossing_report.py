# Crossing report on a planted two-clock design

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "flow" / "crossing"
SCRIPT = ROOT / "flow" / "crossing_report.py"
SOURCES = [ROOT / "rtl" / "common" / name for name in ("cdc_sync.sv", "reset_sync.sv", "async_fifo.sv")]


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    # Fail, never skip, when a tool is missing
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed, so the planted design cannot be built"
    folder = tmp_path_factory.mktemp("crossing")
    netlist = folder / "planted.json"
    print("crossings: building the planted design", flush=True)
    files = " ".join(str(path) for path in SOURCES + [CASE / "crossing_planted.sv"])
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --top crossing_planted {files}; synth_ecp5 -top crossing_planted -json {netlist}"],
                   check=True, capture_output=True, text=True, timeout=300)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--lpf", str(CASE / "crossing_planted.lpf"), "--json", str(netlist),
                    "--write", str(folder / "routed.json"), "--report", str(folder / "report.json"),
                    "--detailed-timing-report", "--seed", "1"],
                   check=True, capture_output=True, text=True, timeout=300)
    return folder


def run(folder, inventory=None, lpf=None, report=None):
    command = [sys.executable, str(SCRIPT), str(folder / "routed.json"), str(report or folder / "report.json"),
               "--inventory", str(inventory or CASE / "clocks.rst"),
               "--lpf", str(lpf or CASE / "crossing_planted.lpf"),
               "--top", "crossing_planted", "--sources", str(ROOT / "rtl" / "common"), "--sources", str(CASE)]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_crossings_pass(routed):
    result = run(routed)
    assert result.returncode == 0, result.stdout
    assert "every one of 3 listed crossings found" in result.stdout


def test_unlisted_synchronizer_fails(routed, tmp_path):
    inventory = tmp_path / "clocks.rst"
    lines = (CASE / "clocks.rst").read_text().splitlines()
    inventory.write_text("\n".join(line for line in lines if not line.startswith("Flag ")) + "\n")
    result = run(routed, inventory=inventory)
    assert result.returncode == 1
    assert "flag_sync (crossing_planted / cdc_sync) is a synchronizer that no row" in result.stdout


def test_missing_crossing_fails(routed, tmp_path):
    inventory = tmp_path / "clocks.rst"
    text = (CASE / "clocks.rst").read_text()
    ghost = "Ghost              ``clk_b``   ``clk_a``   two-flop synchronizer       ``crossing_planted``\n"
    inventory.write_text(text.replace("Data ", ghost + "Data ", 1))
    result = run(routed, inventory=inventory)
    assert result.returncode == 1
    assert "'Ghost' (clk_b to clk_a, crossing_planted) is not found in the routed netlist" in result.stdout


def test_exceeded_bound_fails(routed, tmp_path):
    lpf = tmp_path / "fast.lpf"
    lpf.write_text((CASE / "crossing_planted.lpf").read_text().replace("125.0 MHz", "2000.0 MHz"))
    result = run(routed, lpf=lpf)
    assert result.returncode == 1
    assert "EXCEEDED" in result.stdout
    assert "against 0.50 ns" in result.stdout


def test_report_without_detail_fails(routed, tmp_path):
    report = json.loads((routed / "report.json").read_text())
    del report["detailed_net_timings"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    result = run(routed, report=path)
    assert result.returncode == 1
    assert "no detailed_net_timings" in result.stdout


def test_synchronizer_bit_without_timed_path_fails():
    # Judge every bit of a wide synchronizer, not only those that have a path
    sys.path.insert(0, str(ROOT / "flow"))
    import crossing_report

    rows = [{"name": "Flags", "from": "clk_a", "to": "clk_b", "form": "two-flop synchronizer",
             "places": {"crossing_planted"}}]
    bits = [{"flop": "flags.meta_TRELLIS_FF_Q", "capture": "clk_b",
             "entries": [("M", "clk_a", "clk_b", 0.4, 1.2)]},
            {"flop": "flags.meta_TRELLIS_FF_Q_1", "capture": "clk_b", "entries": []}]
    syncs = [{"instance": "flags", "kind": "sync", "modules": ["crossing_planted", "cdc_sync"], "bits": bits}]
    lines, problems = crossing_report.judge(rows, syncs, [], {"clk_a": 10.0, "clk_b": 8.0})
    assert any("1 of 2 bits of flags have no timed path" in problem for problem in problems), problems
    assert any(line[-1] == "NO PATH" for line in lines)
