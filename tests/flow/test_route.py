# Tests of the routing run's judgement

import subprocess
import sys
from pathlib import Path

ROUTE = Path(__file__).resolve().parents[2] / "flow" / "route.py"


def run_fake(tmp_path, lines, code):
    script = tmp_path / "fake_nextpnr.py"
    script.write_text("import sys\n" + "".join(f"print({line!r})\n" for line in lines) + f"sys.exit({code})\n")
    return subprocess.run([sys.executable, str(ROUTE), sys.executable, str(script)], capture_output=True, text=True)


def test_clean_run_passes(tmp_path):
    assert run_fake(tmp_path, ["Info: Router1 time 10.86s"], 0).returncode == 0


def test_missed_clock_alone_counts_as_routed(tmp_path):
    result = run_fake(tmp_path, ["Info: Router1 time 10.86s",
                                 "ERROR: Max frequency for clock '$glbnet$clk_sys': 67.39 MHz (FAIL at 100.00 MHz)"], 1)
    assert result.returncode == 0
    assert "1 timing error(s) left to the timing checks: 1 missed clock(s), 0 hold" in result.stdout


def test_routing_error_fails(tmp_path):
    result = run_fake(tmp_path, ["Info: Router1 time 10.86s",
                                 "ERROR: Max frequency for clock '$glbnet$clk_sys': 67.39 MHz (FAIL at 100.00 MHz)",
                                 "ERROR: Failed to route arcs"], 1)
    assert result.returncode != 0


def test_timing_error_without_legal_route_fails(tmp_path):
    result = run_fake(tmp_path, ["ERROR: Max frequency for clock 'x': 67.39 MHz (FAIL at 100.00 MHz)"], 1)
    assert result.returncode != 0


def test_failure_without_message_fails(tmp_path):
    assert run_fake(tmp_path, ["Info: Router1 time 10.86s"], 1).returncode != 0


def test_time_limit_fails(tmp_path):
    assert run_fake(tmp_path, ["Info: iter=165 overused=1"], 124).returncode != 0


def test_hold_violation_counts_as_routed(tmp_path):
    # A legal route with hold violations is routed, and the test command's hold check fails it
    result = run_fake(tmp_path, ["Info: Router1 time 10.86s",
                                 "ERROR: Hold/min time violation for clock '$glbnet$clk_sys':",
                                 "ERROR: Hold/min time violation for clock '$glbnet$clk_sys':",
                                 "ERROR: Hold/min time violation for clock '$glbnet$clk_sys':"], 1)
    assert result.returncode == 0
    assert "3 hold violation(s), which the hold check fails" in result.stdout
