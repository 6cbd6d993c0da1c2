# Frame command tests

import json
import subprocess
import sys

import numpy as np

from conftest import ROOT
from model import detector, records, trees

sys.path.insert(0, str(ROOT / "tests" / "cases"))

import catalogue  # noqa: E402


def run_command(*arguments):
    result = subprocess.run([sys.executable, "-m", "model.run", *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_command_writes_records_and_dump(tmp_path):
    case = catalogue.build("detections", 320, 240)
    catalogue.write(case, tmp_path)
    result = run_command(tmp_path / "frame.rgb565", tmp_path / "model.trees", tmp_path / "config.json",
                         "--width", 320, "--height", 240, "--frame-number", 5,
                         "--records", tmp_path / "records.bin", "--dump", tmp_path / "dump")
    assert result.returncode == 0
    assert "trees per window" in result.stdout

    # compare with the library run
    expected = detector.run_frame(case["frame"], case["model"], case["config"], frame_number=5)
    image = (tmp_path / "records.bin").read_bytes()
    assert image == expected["memory"] and len(image) == 1040
    header, kept = records.parse_memory(image)
    assert header["frame_number"] == 5 and header["config_number"] == 1 and kept == expected["records"]

    # check the dumped stages
    cells = np.load(tmp_path / "dump" / "cells_02.npy")
    assert np.array_equal(cells, expected["levels"][2])
    assert (tmp_path / "dump" / "cells_02.bin").stat().st_size == cells.size
    assert (tmp_path / "dump" / "slot.bin").stat().st_size == 4 * 0x33400
    hits = (tmp_path / "dump" / "hits.txt").read_text().splitlines()
    assert len(hits) == len(expected["hits"])


def test_command_refuses_bad_inputs(tmp_path):
    case = catalogue.build("detections", 160, 120)
    catalogue.write(case, tmp_path)
    frame, model, config = tmp_path / "frame.rgb565", tmp_path / "model.trees", tmp_path / "config.json"

    # wrong frame size
    assert run_command(frame, model, config, "--width", 320, "--height", 240).returncode == 1

    # refused descriptor
    data = bytearray(model.read_bytes())
    data[0] = 0x0F
    (tmp_path / "bad.trees").write_bytes(bytes(data))
    assert run_command(frame, tmp_path / "bad.trees", config, "--width", 160, "--height", 120).returncode == 1

    # tree count beyond the model
    settings = json.loads(config.read_text())
    settings["tree_count"] = len(case["model"]) + 1
    (tmp_path / "bad.json").write_text(json.dumps(settings))
    assert run_command(frame, model, tmp_path / "bad.json", "--width", 160, "--height", 120).returncode == 1

    # missing file
    assert run_command(tmp_path / "none.rgb565", model, config, "--width", 160, "--height", 120).returncode == 1


def test_model_file_round_trip(tmp_path):
    case = catalogue.build("detections", 160, 120)
    data = trees.save_model(case["model"])
    assert len(data) == 26 * len(case["model"])
    (tmp_path / "model.trees").write_bytes(data)
    assert detector.read_model(tmp_path / "model.trees") == case["model"]
