# Content-keyed stage checks

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "stage.py")


def stage(tmp_path, *extra):
    source = tmp_path / "input.txt"
    output = tmp_path / "output.txt"
    command = [sys.executable, SCRIPT, "--stamp", str(tmp_path / "stage.sha256"),
               "--input", str(source), "--output", str(output), *extra,
               "--", "cp", str(source), str(output)]
    return subprocess.run(command, capture_output=True, text=True)


def test_reruns_only_on_changed_content(tmp_path):
    source = tmp_path / "input.txt"
    source.write_text("one")
    assert "running" in stage(tmp_path).stdout
    assert "up to date" in stage(tmp_path).stdout

    # Touch without change, then change the content
    os.utime(source, (0, 0))
    assert "up to date" in stage(tmp_path).stdout
    source.write_text("two")
    assert "running" in stage(tmp_path).stdout
    assert (tmp_path / "output.txt").read_text() == "two"


def test_reruns_when_output_is_gone(tmp_path):
    (tmp_path / "input.txt").write_text("one")
    stage(tmp_path)
    (tmp_path / "output.txt").unlink()
    assert "running" in stage(tmp_path).stdout


def test_missing_input_fails(tmp_path):
    result = stage(tmp_path)
    assert result.returncode != 0
    assert "cannot be read" in result.stderr


def test_failed_command_leaves_no_stamp(tmp_path):
    (tmp_path / "input.txt").write_text("one")
    command = [sys.executable, SCRIPT, "--stamp", str(tmp_path / "stage.sha256"),
               "--input", str(tmp_path / "input.txt"), "--", "false"]
    assert subprocess.run(command, capture_output=True).returncode != 0
    assert not (tmp_path / "stage.sha256").exists()
