# Timing report checks

import copy
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
SCRIPT = os.path.join(ROOT, "flow", "timing_report.py")


def run(report, log_text, tmp_path, *parts):
    report_path = tmp_path / "report.json"
    log_path = tmp_path / "nextpnr.log"
    report_path.write_text(json.dumps(report))
    log_path.write_text(log_text)
    options = [word for part in parts for word in ("--part", part)]
    result = subprocess.run([sys.executable, SCRIPT, *options, str(report_path), str(log_path)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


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
    assert "FAIL clk_core frequency: reaches 119.00" in result.stdout


def test_missing_clock_fails(tmp_path):
    report, log_text = met()
    del report["fmax"]["clk_pix"]
    result = run(report, log_text, tmp_path)
    assert result.returncode == 1
    assert "FAIL clk_pix missing: the report has no timing figure" in result.stdout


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
    assert "FAIL hold: 1 hold violation(s) reported: 'posedge clk_sys'" in result.stdout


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


def hold_log():
    with open(os.path.join(CASES, "nextpnr_hold.log")) as handle:
        return handle.read()


def test_parts_are_judged_apart(tmp_path):
    report, _log_text = met()
    assert run(report, hold_log(), tmp_path, "frequency").returncode == 0
    assert run(report, hold_log(), tmp_path, "relations").returncode == 0
    result = run(report, hold_log(), tmp_path, "hold")
    assert result.returncode == 1
    assert "FAIL hold: 3 hold violation(s) reported, worst path total -0.09 ns" in result.stdout


def test_hold_violations_without_count_line_fail(tmp_path):
    # Count the printed violations when nextpnr's count line is missing
    report, _log_text = met()
    log_text = "\n".join(line for line in hold_log().splitlines() if "Hold/min time violations" not in line)
    result = run(report, log_text, tmp_path, "hold")
    assert result.returncode == 1
    assert "FAIL hold: 3 hold violation(s) reported" in result.stdout


def test_missed_frequency_of_related_clocks_fails(tmp_path):
    report, log_text = met()
    log_text = log_text.replace("\nInfo: Program finished normally.",
                                "ERROR: Max frequency for posedge clk_pix -> posedge $glbnet$clk_sys: "
                                "-694.44 MHz (FAIL at 100.00 MHz)\n\nInfo: Program finished normally.")
    result = run(report, log_text, tmp_path, "relations")
    assert result.returncode == 1
    assert "FAIL clock relation: ERROR: Max frequency for posedge clk_pix" in result.stdout
    assert run(report, log_text, tmp_path, "frequency").returncode == 0


def test_every_part_fails_on_an_unfinished_log(tmp_path):
    report, _log_text = met()
    for part in ("frequency", "hold", "relations"):
        result = run(report, "Info: Placing..\n", tmp_path, part)
        assert result.returncode == 1
        assert "FAIL log:" in result.stdout


def test_clock_without_timed_path_is_shown(tmp_path):
    report, log_text = met()
    result = run(report, log_text, tmp_path, "frequency")
    assert result.returncode == 0
    assert re.search(r"clk_sdram_shift +- +100.0  no timed path", result.stdout)


def test_hold_violations_without_slack_lines_fail(tmp_path):
    # Report the violations even when the log gives no path totals
    report, _log_text = met()
    log_text = "\n".join(line for line in hold_log().splitlines() if "hold -0.52" not in line)
    result = run(report, log_text, tmp_path, "hold")
    assert result.returncode == 1
    assert "hold: FAILED, 3 violation(s)" in result.stdout
    assert "Traceback" not in result.stderr
