# Pyramid tests

import numpy as np
import pytest

from model import pyramid

# level, cells, windows
PRODUCTION_TABLE = (
    (0, 320, 240, 155, 109),
    (1, 272, 204, 131, 91),
    (2, 224, 168, 107, 73),
    (3, 192, 144, 91, 61),
    (4, 160, 120, 75, 49),
    (5, 128, 96, 59, 37),
    (6, 112, 84, 51, 31),
    (7, 96, 72, 43, 25),
    (8, 80, 60, 35, 19),
    (9, 64, 48, 27, 13),
    (10, 48, 36, 19, 7),
)


def test_level_table():
    table = pyramid.level_table(640, 480)
    for entry, (level, width, height, columns, rows) in zip(table, PRODUCTION_TABLE):
        assert (entry["level"], entry["cells_w"], entry["cells_h"]) == (level, width, height)
        assert (entry["windows_x"], entry["windows_y"]) == (columns, rows)
        assert entry["cells_w"] % 4 == 0


def test_stated_figures():
    table = pyramid.level_table(640, 480)
    assert pyramid.window_count(640, 480) == 51841
    assert sum(entry["cells_w"] * entry["cells_h"] for entry in table) == 254976
    assert pyramid.cell_bytes(640, 480) == 2549760
    assert 12 * 24 * 255 == 73440 < 2**17


def test_slot_layout():
    layout = pyramid.slot_layout(640, 480)
    assert layout["words"] == 701440 == 0x0AB400
    assert layout["words"] <= 0x0B0000
    planes = layout["planes"]
    assert len(planes) == 110
    assert all(plane["base"] % 512 == 0 for plane in planes)
    assert planes[0]["base"] == 0 and planes[1]["base"] == 39 * 512
    assert planes[10]["base"] == 390 * 512 and planes[11]["base"] == 419 * 512
    for first, second in zip(planes, planes[1:]):
        assert (second["base"] - first["base"]) // 512 % 2 == 1
        assert (second["base"] >> 9) % 4 != (first["base"] >> 9) % 4
    for first, second in zip(planes, planes[1:]):
        assert second["base"] >= first["base"] + first["words"]


def test_strips():
    level0 = pyramid.strips(320)
    assert len(level0) == 15
    assert level0[7]["start_cell"] == 154 and level0[7]["first_window"] == 77
    assert level0[-1]["width"] == 12 and level0[-1]["window_columns"] == 1
    table = pyramid.level_table(640, 480)
    assert sum(len(pyramid.strips(entry["cells_w"])) for entry in table) == 77


@pytest.mark.parametrize("width, height, windows", [(160, 120, 1505), (320, 240, 10301)])
def test_short_frames(width, height, windows):
    assert pyramid.window_count(width, height) == windows


def test_bad_geometry_refused():
    with pytest.raises(ValueError):
        pyramid.level_table(600, 480)


def test_resample_grid():
    # 5 cells scaled by 3/5 sample source positions 1/3, 2 and 11/3
    first, second, fraction = pyramid.resample_axis(5, 3, 3, 5)
    assert list(first) == [0, 2, 3]
    assert list(second) == [1, 3, 4]
    assert list(fraction) == [85, 0, 170]

    # the last index is clamped on a 17/20 grid
    first, second, fraction = pyramid.resample_axis(20, 17, 17, 20)
    assert first[-1] == 18 and second[-1] == 19


def test_resample_values():
    source = np.zeros((10, 5, 5), dtype=np.uint8)
    source[:] = (np.arange(5) * 10)[None, None, :]
    factors = [4096] * 10
    factors[1] = 8192
    factors[2] = 2048
    result = pyramid.resample(source, 3, 5, factors)
    assert result.shape == (10, 3, 3)
    # 10 * 85 / 256 is 3.32, rounded to 3
    assert list(result[0, 0]) == [3, 20, 37]
    # factor 2.0 doubles, 0.5 halves with rounding
    assert list(result[1, 0]) == [6, 40, 74]
    assert list(result[2, 0]) == [2, 10, 19]


def test_resample_saturates():
    source = np.full((10, 5, 5), 200, dtype=np.uint8)
    result = pyramid.resample(source, 4, 5, [8192] * 10)
    assert np.all(result == 255)
    result = pyramid.resample(source, 4, 5, [4096] * 10)
    assert np.all(result == 200)


def test_resample_against_scalar():
    rng = np.random.default_rng(3)
    source = rng.integers(0, 256, (10, 10, 20), dtype=np.uint8)
    factors = rng.integers(0, 65536, 10)
    n, d = 7, 10
    result = pyramid.resample(source, n, d, factors)
    for c, y, x in np.ndindex(result.shape):
        x8 = (((2 * x + 1) * d - n) * 128) // n
        y8 = (((2 * y + 1) * d - n) * 128) // n
        i0, fx, i1 = x8 >> 8, x8 & 255, min((x8 >> 8) + 1, 19)
        j0, fy, j1 = y8 >> 8, y8 & 255, min((y8 >> 8) + 1, 9)
        cell = source[c].astype(int)
        top = cell[j0, i0] * (256 - fx) + cell[j0, i1] * fx
        bottom = cell[j1, i0] * (256 - fx) + cell[j1, i1] * fx
        value = (top * (256 - fy) + bottom * fy + 2**15) >> 16
        assert result[c, y, x] == min(255, (value * int(factors[c]) + 2048) >> 12)


def test_pyramid_shapes_and_slot_image():
    rng = np.random.default_rng(4)
    img = rng.integers(0, 65536, (120, 160), dtype=np.uint16)
    levels = pyramid.pyramid(img)
    table = pyramid.level_table(160, 120)
    for cells, entry in zip(levels, table):
        assert cells.shape == (10, entry["cells_h"], entry["cells_w"])
        assert cells.dtype == np.uint8
    image = pyramid.slot_image(levels, 160, 120)
    plane = pyramid.slot_layout(160, 120)["planes"][13]
    word = int(image[plane["base"] + 1])
    cells = levels[plane["level"]][plane["channel"]]
    assert word == int.from_bytes(bytes(cells[0, 4:8]), "little")
