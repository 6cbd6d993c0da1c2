# Generated case tests

import sys
import time

import numpy as np
import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "tests" / "cases"))

import catalogue  # noqa: E402


@pytest.mark.parametrize("name, width, height, low, high", [
    ("strip", 640, 480, 31.99, 32.0),
    ("level2", 640, 480, 26.8, 27.0),
    ("skewed", 640, 480, 31.0, 32.0),
    ("strip", 320, 240, 31.7, 32.0),
    ("level2", 320, 240, 29.0, 30.0),
    ("skewed", 320, 240, 31.0, 32.0),
    ("skewed", 160, 120, 29.0, 32.0),
])
def test_marked_cases_hit_their_tree_counts(name, width, height, low, high):
    case = catalogue.build(name, width, height)
    result = catalogue.run(case)
    print(f"{name} {width}x{height}: {result['average_trees']:.3f} trees per window")
    assert low <= result["average_trees"] <= high


def test_strip_case_figures():
    case = catalogue.build("strip", 640, 480)
    result = catalogue.run(case)
    heavy = int(np.count_nonzero(result["evaluated"][0] == 2048))
    light = sum(int(np.count_nonzero(level == 1)) for level in result["evaluated"])
    assert (heavy, light) == (785, 51056)
    columns = np.nonzero(result["evaluated"][0] == 2048)[1]
    assert columns.min() == 77 and columns.max() == 87


def test_level2_case_strip_number():
    case = catalogue.build("level2", 640, 480)
    result = catalogue.run(case)
    columns = np.nonzero(result["evaluated"][2] == 1100)[1]
    assert columns.min() // 11 == columns.max() // 11 >= 3


@pytest.mark.parametrize("name", ["uniform-shapes", "uniform-figures"])
def test_uniform_average(name):
    result = catalogue.run(catalogue.build(name, 320, 240))
    print(f"{name}: {result['average_trees']:.3f} trees per window")
    assert 30.0 <= result["average_trees"] <= 32.0


def test_detections_exercise_suppression():
    result = catalogue.run(catalogue.build("detections", 640, 480))
    assert 20 <= len(result["hits"]) <= 99
    assert 1 < len(result["records"]) < len(result["hits"])


def test_overflow_case_flags():
    result = catalogue.run(catalogue.build("overflow", 320, 240))
    assert result["header"]["hit_count"] == 10301
    assert result["header"]["flags"] == 0x7


def test_generators_are_reproducible():
    first = catalogue.build("detections", 320, 240)
    second = catalogue.build("detections", 320, 240)
    assert np.array_equal(first["frame"], second["frame"])
    assert first["model"] == second["model"]


def test_intended_counts_are_checked():
    # a model without its marker tree must fail the intended tree counts
    case = catalogue.build("strip", 320, 240)
    case["model"] = case["model"][1:] + case["model"][:1]
    with pytest.raises(AssertionError):
        catalogue.run(case)


def test_full_frame_with_2048_trees_is_fast():
    rng = np.random.default_rng(4)
    case = catalogue.build("uniform-shapes", 640, 480)
    case["model"] = catalogue.models.pack_all([catalogue.models.filler_tree(rng) for _ in range(2048)])
    start = time.monotonic()
    result = catalogue.run(case)
    elapsed = time.monotonic() - start
    print(f"2,048 trees on all 51,841 windows in {elapsed:.1f} s")
    assert result["average_trees"] == 2048
    assert elapsed < 60
