# Checks of the test command's own list

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))

import run_tests  # noqa: E402


def options(command):
    return {word.split("=", 1)[0]: word.split("=", 1)[1] for word in command if "=" in word}


def test_pack_reuses_the_routed_stage():
    # A pack with other routing options would route the design a second time over the first
    commands = {name: command for name, command, _environment in run_tests.checks()}
    route = options(commands["place and route 640x480"])
    pack = options(commands["pack 640x480"])
    assert route == pack


def test_every_check_of_the_routed_design_takes_the_same_seed():
    commands = {name: command for name, command, _environment in run_tests.checks()}
    seeds = {options(commands[name]).get("SEED") for name in
             ("place and route 640x480", "pack 640x480", "timing 640x480", "hold 640x480",
              "clock relations 640x480", "crossings 640x480")}
    assert seeds == {run_tests.PNR_SEED}


# Verdicts of the runner on routed reports and stand-in checks

ROOT = Path(__file__).resolve().parents[2]
RUNNER = ROOT / "flow" / "run_tests.py"
CASES = ROOT / "tests" / "cases" / "flow"
LISTED = CASES / "runner" / "known_misses.tsv"


def routed_report(log_name="nextpnr_met.log"):
    report = json.loads((CASES / "report_met.json").read_text())
    return report, (CASES / log_name).read_text()


def miss(report, log_text, clock, achieved):
    # Lower one clock in the report and turn its line of the log into nextpnr's error
    key = next(key for key in report["fmax"] if run_tests_clock(key) == clock)
    report["fmax"][key]["achieved"] = achieved
    line = re.compile(rf"^Info: Max frequency for clock +'{re.escape(key)}': [0-9.]+ MHz \(PASS at ([0-9.]+) MHz\)$",
                      re.MULTILINE)
    assert line.search(log_text), f"no line of {clock} in the log"
    return line.sub(lambda found: f"ERROR: Max frequency for clock '{key}': {achieved:.2f} MHz "
                                  f"(FAIL at {found.group(1)} MHz)", log_text)


def run_tests_clock(key):
    return key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def listed_misses(report, log_text):
    log_text = miss(report, log_text, "clk_sys", 87.37)
    return miss(report, log_text, "clk_core", 100.66)


def run_routed(tmp_path, report, log_text):
    # Run every check that reads the routed seed's timing on the given report and log
    seed = tmp_path / "seed3"
    seed.mkdir()
    (seed / "report.json").write_text(json.dumps(report))
    (seed / "nextpnr.log").write_text(log_text)
    names = [name for name, command, _environment in run_tests.checks() if "timing-report" in command]
    assert names, "the test command has no timing check"
    command = [sys.executable, str(RUNNER), "--misses", str(LISTED), "--log-dir", str(tmp_path / "logs"),
               "--seed-dir", str(seed)]
    for name in names:
        command += ["--only", name]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def verdicts(result):
    return [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|MISS|ABSENT) ", line)]


def test_hold_violations_fail_when_every_clock_meets(tmp_path):
    report, log_text = routed_report("nextpnr_hold.log")
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    assert any(line.startswith("FAIL   hold 640x480") for line in verdicts(result))


def test_hold_violations_fail_beside_the_listed_misses(tmp_path):
    report, log_text = routed_report("nextpnr_hold.log")
    log_text = listed_misses(report, log_text)
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    assert any(line.startswith("FAIL   hold 640x480") for line in verdicts(result))
    assert any(line.startswith("MISS   timing 640x480") for line in verdicts(result))


def test_listed_clocks_alone_are_a_listed_miss(tmp_path):
    report, log_text = routed_report()
    log_text = listed_misses(report, log_text)
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode == 0
    assert any(line.startswith("MISS   timing 640x480") for line in verdicts(result))
    assert not any(line.startswith("FAIL") for line in verdicts(result))
    assert re.search(r"^\d+ passed, 0 failed, 1 listed misses$", result.stdout, re.MULTILINE)


def test_pixel_clock_miss_fails(tmp_path):
    report, log_text = routed_report()
    log_text = listed_misses(report, log_text)
    log_text = miss(report, log_text, "clk_pix", 24.10)
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    failures = [line for line in verdicts(result) if line.startswith("FAIL   timing 640x480")]
    assert failures and "clk_pix" in result.stdout


def test_related_clocks_fail(tmp_path):
    report, log_text = routed_report()
    log_text = listed_misses(report, log_text)
    log_text = log_text.replace("\nInfo: Program finished normally.",
                                "Info: Clock to clock delay posedge clk_core -> posedge $glbnet$clk_sys: 1.21 ns\n"
                                "\nInfo: Program finished normally.")
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    assert any(line.startswith("FAIL   clock relations 640x480") for line in verdicts(result))


def test_listed_miss_that_passes_fails(tmp_path):
    report, log_text = routed_report()
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    assert any(line.startswith("FAIL   timing 640x480") and "listed" in line for line in verdicts(result))


def test_listed_clock_that_meets_fails(tmp_path):
    report, log_text = routed_report()
    log_text = miss(report, log_text, "clk_sys", 87.37)
    result = run_routed(tmp_path, report, log_text)
    assert result.returncode != 0
    assert any(line.startswith("FAIL   timing 640x480") and "clk_core" in line for line in verdicts(result))


def stand_in_tree(tmp_path):
    # Copy the runner into an empty tree, whose own tests/ holds only what a test puts there
    (tmp_path / "flow").mkdir()
    shutil.copy(RUNNER, tmp_path / "flow" / "run_tests.py")
    (tmp_path / "tests").mkdir()
    (tmp_path / "tests" / "known_misses.tsv").write_text("# none\n")
    return tmp_path


def run_stand_in(tree, *names):
    command = [sys.executable, str(tree / "flow" / "run_tests.py")]
    for name in names:
        command += ["--only", name]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tree)
    print(result.stdout, result.stderr)
    return result


def test_missing_top_level_script_fails(tmp_path):
    tree = stand_in_tree(tmp_path)
    result = run_stand_in(tree, "top testbench")
    assert result.returncode != 0
    lines = verdicts(result)
    assert any(line.startswith("FAIL   top testbench 160x120") for line in lines)
    assert any(line.startswith("FAIL   top testbench 320x240") for line in lines)
    assert "0 passed, 2 failed, 0 listed misses" in result.stdout


def test_testbench_folder_without_script_fails(tmp_path):
    tree = stand_in_tree(tmp_path)
    (tree / "tests" / "widget").mkdir()
    (tree / "tests" / "widget" / "widget_tb.sv").write_text("module widget_tb; endmodule\n")
    result = run_stand_in(tree, "testbench tests/widget")
    assert result.returncode != 0
    assert any(line.startswith("FAIL   testbench tests/widget") for line in verdicts(result))


def test_script_without_execute_permission_fails(tmp_path):
    tree = stand_in_tree(tmp_path)
    (tree / "tests" / "widget").mkdir()
    script = tree / "tests" / "widget" / "run"
    script.write_text("#!/bin/sh\necho widget: 1 passed\n")
    script.chmod(0o644)
    result = run_stand_in(tree, "testbench tests/widget")
    assert result.returncode != 0
    assert any(line.startswith("FAIL   testbench tests/widget") for line in verdicts(result))


def test_skipped_python_test_fails(tmp_path):
    tree = stand_in_tree(tmp_path)
    (tree / "tests" / "widget").mkdir()
    (tree / "tests" / "widget" / "test_widget.py").write_text(
        "import pytest\n\n\ndef test_widget():\n    pytest.skip('no widget tool')\n")
    result = run_stand_in(tree, "python tests/widget")
    assert result.returncode != 0
    assert any(line.startswith("FAIL   python tests/widget") for line in verdicts(result))


def test_committed_misses_name_their_causes():
    # Every listed check exists and names the causes it stands for
    names = {name for name, _command, _environment in run_tests.checks()}
    names |= {part for parts in run_tests.PARTS.values() for part in parts}
    misses = run_tests.listed_misses(run_tests.MISSES)
    for name, (causes, reason) in misses.items():
        assert name in names, name
        assert causes and reason
