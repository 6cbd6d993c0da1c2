# Timing report checks

import copy
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
SCRIPT = os.path.join(ROOT, "flow", "timing_report.py")


def run(report, log_text, tmp_path):
    report_path = tmp_path / "report.json"
    log_path = tmp_path / "nextpnr.log"
    report_path.write_text(json.dumps(report))
    log_path.write_text(log_text)
    return subprocess.run([sys.executable, SCRIPT, str(report_path), str(log_path)],
                          capture_output=True, text=True)


def met():
    with open(os.path.join(CASES, "report_met.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(CASES, "nextpnr_met.log")) as handle:
        log_text = handle.read()
    return report, log_text


def test_met_report_passes(tmp_path):
    report, log_text = met()
    result = run(report, log_text, tmp_path)
    assert result.returncode == 0, result.stdout


def test_missed_clock_fails(tmp_path):
    report, log_text = met()
    report["fmax"]["clk_core"]["achieved"] = 119.0
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "clk_core reaches 119.00" in result.stdout


def test_missing_clock_fails(tmp_path):
    report, log_text = met()
    del report["fmax"]["clk_pix"]
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "clk_pix has no timing figure" in result.stdout


def test_changed_constraint_fails(tmp_path):
    report, log_text = met()
    key = next(k for k in report["fmax"] if "clk_sys" in k)
    report["fmax"][key]["constraint"] = 50.0
    report["fmax"][key]["achieved"] = 60.0
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "constrained at 50.00" in result.stdout


def test_missing_section_fails(tmp_path):
    report, log_text = met()
    del report["utilization"]
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "section 'utilization' is missing" in result.stdout


def test_hold_violation_fails(tmp_path):
    report, log_text = met()
    log_text = log_text.replace("Info: Program finished normally.",
                                "ERROR: Hold time violation for clock 'posedge clk_sys':\n"
                                "Info: Program finished normally.")
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "Hold time violation" in result.stdout


def test_unfinished_log_fails(tmp_path):
    report, _log_text = met()
    result = run(report, "Info: Placing..\n", tmp_path)
    assert result.returncode == 1
    assert "no routed timing analysis" in result.stdout


def test_unreadable_report_fails(tmp_path):
    report_path = tmp_path / "report.json"
    report_path.write_text("{ not json")
    result = subprocess.run([sys.executable, SCRIPT, str(report_path)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot be read" in result.stdout
