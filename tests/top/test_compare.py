# Record comparison tests

import pathlib
import struct
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import run_top  # noqa: E402

WIDTH, HEIGHT = 160, 120


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("case")
    run_top.prepare("smoke", directory, WIDTH, HEIGHT, 16)
    output = directory / "model.bin"
    config = directory / "config_set1.json"
    config.write_text((directory / "config_1.json").read_text())
    subprocess.run([sys.executable, "-m", "model.run", str(directory / "frame_2.rgb565"),
                    str(directory / "model_0.trees"), str(config), "--width", str(WIDTH), "--height", str(HEIGHT),
                    "--frame-number", "3", "--records", str(output)],
                   cwd=run_top.ROOT, check=True, stdout=subprocess.DEVNULL)
    memory = output.read_bytes()
    count = memory[6]
    return directory, memory[:16 + 16 * count]


def events(*lines):
    return "\n".join(["commit 1 1", *lines, "end 0"]) + "\n"


def check(directory, text):
    checker = run_top.Checker(directory, WIDTH, HEIGHT)
    checker.check(text)
    return checker


def test_exact_set_passes(case):
    directory, data = case
    assert data[6] > 0
    checker = check(directory, events("frame 0 3 2 1 0 0", f"set 0 {data.hex()}"))
    assert checker.problems == []


def test_changed_record_fails(case):
    directory, data = case
    changed = bytearray(data)
    changed[16 + 8] ^= 1
    checker = check(directory, events("frame 0 3 2 1 0 0", f"set 0 {changed.hex()}"))
    assert any("differs" in problem for problem in checker.problems)


def test_wrong_set_number_fails(case):
    directory, data = case
    changed = bytearray(data)
    changed[7] = 2
    checker = check(directory, events("frame 0 3 2 1 0 0", f"set 0 {changed.hex()}"))
    assert any("configuration set" in problem for problem in checker.problems)


def test_long_flag_is_expected(case):
    directory, data = case
    checker = check(directory, events("frame 0 3 2 1 0 1", f"set 0 {data.hex()}"))
    assert any("flags" in problem for problem in checker.problems)
    flagged = bytearray(data)
    flagged[5] |= 1
    assert check(directory, events("frame 0 3 2 1 0 1", f"set 0 {flagged.hex()}")).problems == []


def test_drop_header(case):
    directory, _ = case
    header = struct.pack("<IHBBIHH", 7, 2 << 6, 0, 1, 0, 0, 0)
    assert check(directory, events("frame 1 7 0 1 2 0", f"set 1 {header.hex()}")).problems == []
    wrong = struct.pack("<IHBBIHH", 7, 1 << 6, 0, 1, 0, 0, 0)
    assert check(directory, events("frame 1 7 0 1 2 0", f"set 1 {wrong.hex()}")).problems != []


def test_missing_set_and_end_fail(case):
    directory, _ = case
    checker = check(directory, "commit 1 1\nframe 0 0 0 1 0 0\n")
    assert any("no record set read" in problem for problem in checker.problems)
    assert any("did not reach its end" in problem for problem in checker.problems)


def test_monitor_picture(case):
    directory, data = case
    image = np.fromfile(directory / "frame_2.rgb565", dtype="<u2").astype(np.int64)
    red, green, blue = image >> 11 & 31, image >> 5 & 63, image & 31
    picture = (((red << 3 | red >> 2) << 16) | ((green << 2 | green >> 4) << 8) | (blue << 3 | blue >> 2))
    picture = picture.reshape(HEIGHT, WIDTH)
    x0, y0, x1, y1 = struct.unpack_from("<HHHH", data, 16)
    picture[y0, x0:min(x1, WIDTH)] = run_top.GREEN
    picture[y0:min(y1, HEIGHT), x0] = run_top.GREEN
    if y1 - 1 < HEIGHT:
        picture[y1 - 1, x0:min(x1, WIDTH)] = run_top.GREEN
    if x1 - 1 < WIDTH:
        picture[y0:min(y1, HEIGHT), x1 - 1] = run_top.GREEN
    for index in range(1, data[6]):
        bx0, by0, bx1, by1 = struct.unpack_from("<HHHH", data, 16 + 16 * index)
        for x in range(bx0, min(bx1, WIDTH)):
            for y in (by0, by1 - 1):
                if y < HEIGHT:
                    picture[y, x] = run_top.GREEN
        for y in range(by0, min(by1, HEIGHT)):
            for x in (bx0, bx1 - 1):
                if x < WIDTH:
                    picture[y, x] = run_top.GREEN
    lines = [f"{value:06x}" for value in picture.ravel()]
    (directory / "monitor.hex").write_text("\n".join(lines) + "\n")
    text = events("frame 0 3 2 1 0 0", f"set 0 {data.hex()}", "monitor 0 3")
    assert check(directory, text).problems == []
    lines[WIDTH * 5 + 7] = "123456"
    (directory / "monitor.hex").write_text("\n".join(lines) + "\n")
    assert any("monitor" in problem for problem in check(directory, text).problems)


def test_spare_header_may_be_missing(case):
    directory, _ = case
    checker = check(directory, events("spare 0 4", "frame 0 4 0 1 2 0"))
    assert checker.problems == []
    assert any("header not read" in note for note in checker.notes)
    wrong = struct.pack("<IHBBIHH", 4, 1 << 6, 0, 1, 0, 0, 0)
    assert check(directory, events("spare 0 4", "frame 0 4 0 1 2 0", f"set 0 {wrong.hex()}")).problems != []


def test_waiting_frame_evaluated_or_dropped(case):
    directory, data = case
    assert check(directory, events("either 0 3", "frame 0 3 2 1 0 0", f"set 0 {data.hex()}")).problems == []
    dropped = struct.pack("<IHBBIHH", 3, 2 << 6, 0, 1, 0, 0, 0)
    assert check(directory, events("either 0 3", "frame 0 3 2 1 0 0", f"set 0 {dropped.hex()}")).problems == []
    assert check(directory, events("frame 0 3 2 1 0 0", f"set 0 {dropped.hex()}")).problems != []
    counted = struct.pack("<IHBBIHH", 3, 2 << 6, 1, 1, 0, 1, 0)
    assert check(directory, events("either 0 3", "frame 0 3 2 1 0 0", f"set 0 {counted.hex()}")).problems != []
    changed = bytearray(data)
    changed[16 + 8] ^= 1
    assert check(directory, events("either 0 3", "frame 0 3 2 1 0 0", f"set 0 {changed.hex()}")).problems != []
    assert check(directory, events("either 0 3", "frame 0 3 2 1 0 0")).problems != []


def test_simulator_stops_are_found():
    assert run_top.SIMULATOR_STOP.match("[21275644000] %Fatal: frame_control.sv:800: Assertion failed in top")
    assert run_top.SIMULATOR_STOP.match("%Error: frame_control.sv:800: Verilog $stop")
    assert not run_top.SIMULATOR_STOP.match("tb: 21275.6 us: ERROR: camera 0 frame messages: lost")
    assert not run_top.SIMULATOR_STOP.match("%Warning-ZERODLY: detector_tests.svh:117:25: delay")
