# Detector frame model

import json
import pathlib

import numpy as np

from . import channels, pyramid, records, trees

DEFAULT_DEADLINE_US = 30000


def read_frame(path, width, height):
    data = np.fromfile(path, dtype="<u2")
    if data.size != width * height:
        raise ValueError(f"{path}: {data.size} pixels, expected {width}x{height} = {width * height}")
    return data.reshape(height, width).astype(np.uint16)


def write_frame(path, img):
    np.asarray(img, dtype="<u2").tofile(path)


def read_model(path):
    return trees.load_model(pathlib.Path(path).read_bytes())


def default_config(tree_count=0):
    return {
        "tree_count": tree_count,
        "detect_threshold": 0,
        "deadline_us": DEFAULT_DEADLINE_US,
        "power_law": pyramid.unit_factors().tolist(),
        "config_number": 0,
    }


def check_config(config):
    missing = {"tree_count", "detect_threshold", "power_law"} - set(config)
    if missing:
        raise ValueError(f"configuration lacks {', '.join(sorted(missing))}")
    factors = np.asarray(config["power_law"], dtype=np.int64)
    if factors.shape != (8, 10) or factors.min() < 0 or factors.max() > 0xFFFF:
        raise ValueError("power_law must be 8 rows of 10 unsigned 16-bit factors")
    if not -(2**26) <= int(config["detect_threshold"]) < 2**26:
        raise ValueError("detect_threshold must fit 27 bits signed")
    if not 0 <= int(config.get("config_number", 0)) <= 255:
        raise ValueError("config_number must be 0 to 255")
    return factors


def read_config(path):
    config = json.loads(pathlib.Path(path).read_text())
    check_config(config)
    return config


def run_frame(img, descriptors, config, frame_number=0):
    factors = check_config(config)
    levels = pyramid.pyramid(img, factors)
    hits, evaluated = trees.evaluate(levels, descriptors, config["tree_count"], config["detect_threshold"])
    header, kept = records.frame_records(hits, frame_number=frame_number,
                                         config_number=int(config.get("config_number", 0)))
    window_total = sum(level.size for level in evaluated)
    tree_total = sum(int(level.sum()) for level in evaluated)
    return {
        "levels": levels,
        "hits": hits,
        "evaluated": evaluated,
        "average_trees": tree_total / window_total if window_total else 0.0,
        "header": header,
        "records": kept,
        "memory": records.memory_image(header, kept),
    }


def dump(result, img, directory, pixels=False):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    height, width = np.asarray(img).shape

    # cells per level
    for level, cells in enumerate(result["levels"]):
        np.save(directory / f"cells_{level:02d}.npy", cells)
        cells.astype(np.uint8).tofile(directory / f"cells_{level:02d}.bin")
    pyramid.slot_image(result["levels"], width, height).astype("<u4").tofile(directory / "slot.bin")

    # pixel channels of the computed levels
    if pixels:
        half = channels.halve(img)
        for level, image in ((0, img), (4, half), (8, channels.halve(half))):
            np.save(directory / f"pixels_{level:02d}.npy", channels.pixel_channels(image).astype(np.int16))

    # hits and trees per window
    with open(directory / "hits.txt", "w") as handle:
        for score, level, i, j in records.order_hits(result["hits"]):
            handle.write(f"{score} {level} {i} {j}\n")
    for level, evaluated in enumerate(result["evaluated"]):
        np.save(directory / f"trees_{level:02d}.npy", evaluated)

    # records
    (directory / "records.bin").write_bytes(result["memory"])
    (directory / "records.txt").write_text(records.listing(result["header"], result["records"]))
