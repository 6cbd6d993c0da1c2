#!/usr/bin/env python3
# Top-level testbench runner

import argparse
import concurrent.futures
import hashlib
import heapq
import json
import os
import pathlib
import re
import shutil
import struct
import subprocess
import sys
import threading
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT))

import catalogue  # noqa: E402
import frames  # noqa: E402
import models  # noqa: E402
from model import detector, pyramid, records, trees  # noqa: E402

BUILD = ROOT / "build" / "tb"
TESTS = ["smoke", "monitor", "drift", "malformed", "unplug", "commit", "model_refused", "descriptor_range", "resets",
         "hold", "bandread", "boundary", "blanking", "detect_enable", "drop_tail", "first_cycle",
         "display_switch"]
TESTS += ["reset_before_pixels", "drop_last_line"]

# Scenarios that take a catalogue case, its frames written in order
CASE_TESTS = {"cascade": "cascade", "overflow": "dense", "overload": "overload"}
TESTS += list(CASE_TESTS)
TESTS += ["publish_then_drop", "deadline_edge"]
TESTS += ["drop_burst_records", "drop_burst_light", "read_past_window", "short_frames_slot", "short_frames_light"]
TESTS += ["drop_flood"]

# Scenarios run by default: the monitor picture takes two monitor frames, so it runs on 320x240 only, and
# frames wider than 160 take four times as long, so only three scenarios run on them
SMALL_FRAME_TESTS = [name for name in TESTS if name != "monitor"]
LARGE_FRAME_TESTS = ["smoke", "monitor", "drift"]
HEADER_BYTES = 16
RECORD_BYTES = 16
LONG = 1 << 8
ABORTED = 1 << 4
VALID = 1 << 0
HIT_OVERFLOW = 1 << 1
RECORD_OVERFLOW = 1 << 2
UNFINISHED = 1 << 3
RESERVED_FLAGS = 0xFE20
GREEN = 0x00FF00
SHORT_DEADLINE_US = 5000

# Scenarios whose first camera 0 frame is compared cell for cell in pyramid slot 0 of SDRAM A at the end
SLOT_CHECKS = {"boundary", "drop_tail"}

# SCLK high fraction per scenario, so that both 40/60 and 60/40 duty cycles run at 10 MHz
SPI_HIGH = {name: 0.4 if index % 2 == 0 else 0.6 for index, name in enumerate(TESTS)}

# SDRAM round trip from the FPGA's clock pin through the part and back, at the shortest and the longest of the
# SDRAM timing budget (output register to pad 2.0 to 4.5 ns, board trace 0.5 to 0.8 ns each way)
ROUND_TRIP_NS = {name: 3.0 if index % 2 == 0 else 6.1 for index, name in enumerate(TESTS)}

# Full-length scenario, run outside the test command: frames back to back on both cameras at the nominal PCLK,
# with every frame's figures checked against these limits
FULL_LENGTH = "full_length"
TESTS.append(FULL_LENGTH)
SPI_HIGH[FULL_LENGTH] = 0.4
ROUND_TRIP_NS[FULL_LENGTH] = 6.1
BAND_READ_LIMIT = 1.5
EFFICIENCY_LIMIT = 0.70
EXTRA_PLUSARGS = []
SCENARIO_ROOT = None
CHECK_ONLY = False


# Print whole lines, because the pool's threads report at once
LOG_LOCK = threading.Lock()


def log(message):
    with LOG_LOCK:
        print(message, flush=True)


# Inputs

def write_frame(directory, index, image):
    image = np.asarray(image, dtype=np.uint16)
    image.astype("<u2").tofile(directory / f"frame_{index}.rgb565")
    (directory / f"frame_{index}.hex").write_text("".join(f"{value:04x}\n" for value in image.ravel()))


def write_model(directory, index, descriptors):
    data = b"".join(int(desc).to_bytes(26, "little") for desc in descriptors)
    (directory / f"model_{index}.trees").write_bytes(data)
    (directory / f"model_{index}.hex").write_text("".join(f"{byte:02x}\n" for byte in data))


def write_config(directory, index, config):
    (directory / f"config_{index}.json").write_text(json.dumps(config, indent=1) + "\n")
    words = [config["tree_count"], config["detect_threshold"] & 0xFFFFFFFF, config["deadline_us"]]
    words += [int(value) for row in config["power_law"] for value in row]
    (directory / f"config_{index}.hex").write_text("".join(f"{word:08x}\n" for word in words))


def node(ch=0, x0=0, x1=1, y0=0, y1=1, thr=0):
    return {"ch": ch, "x0": x0, "x1": x1, "y0": y0, "y1": y1, "thr": thr}


def pack_raw(nodes, leaves, reject):
    # Pack without range checks so that refused fields can be written
    desc = 0
    for index, fields in enumerate(nodes):
        word = (fields["ch"] | fields["x0"] << 4 | fields["x1"] << 8 | fields["y0"] << 12 | fields["y1"] << 17
                | fields["thr"] << 22)
        desc |= word << (39 * index)
    for index, leaf in enumerate(leaves):
        desc |= (leaf & 0xFFFF) << (117 + 16 * index)
    desc |= (reject & ((1 << 27) - 1)) << 181
    return desc


def bad_descriptors():
    fields = [
        (0, dict(ch=10)), (1, dict(x0=13, x1=13)), (2, dict(x1=13)), (0, dict(y0=25, y1=25)), (1, dict(y1=25)),
        (2, dict(x0=5, x1=4)), (0, dict(y0=9, y1=8)), (2, dict(ch=15)), (0, dict(y1=31)),
    ]
    result = []
    for position, change in fields:
        nodes = [node(), node(), node()]
        nodes[position] = {**nodes[position], **change}
        result.append(pack_raw(nodes, [100, -100, 200, -200], trees.NEVER_REJECT))
    return result


def prepare(test, directory, width, height, trees_wanted, case_name=None):
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    plus = {}

    # Take a catalogue case whole, its frame sent for every frame of the run
    if case_name:
        case = catalogue.build(case_name, width, height)
        write_model(directory, 0, case["model"])
        write_config(directory, 1, case["config"])
        for index in range(12):
            write_frame(directory, index, case["frame"])
        plus["model_trees"] = len(case["model"])
        plus["set_timeout_us"] = case["config"]["deadline_us"] + 10000
        return plus

    if test in CASE_TESTS:
        return prepare_case(test, directory, width, height)

    case = catalogue.detections(width, height)
    model = list(case["model"])
    config = dict(case["config"])

    # Bound the evaluation of short frames, so that a broken run ends within the testbench's waits
    config["deadline_us"] = SHORT_DEADLINE_US
    rng = np.random.default_rng(11)

    # Grow the model to the wanted tree count with never-rejecting fillers
    if test == "model_refused":
        trees_wanted = max(trees_wanted, 64)
    while len(model) < trees_wanted:
        model.append(trees.pack(models.filler_tree(rng, leaf_limit=20)))
    config["tree_count"] = len(model)
    write_model(directory, 0, model)
    write_config(directory, 1, config)
    plus["model_trees"] = len(model)

    # Frames with figures, a different one for every send
    for index in range(12):
        write_frame(directory, index, frames.figures(width, height, seed=20 + index,
                                                     count=max(2, width * height // 38400)))

    if test == "commit":
        other = dict(config)
        other["detect_threshold"] = config["detect_threshold"] - 300
        factors = np.asarray(config["power_law"])
        factors[:, 0:3] = 4096 + 512
        other["power_law"] = factors.tolist()
        write_config(directory, 2, other)
    if test in SLOT_CHECKS:
        plus["dump_slot"] = 1
    if test == "boundary":
        other = dict(config)
        other["power_law"] = np.zeros_like(np.asarray(config["power_law"])).tolist()
        write_config(directory, 2, other)
    # Make every frame outlast its deadline and find nothing, so that the period alone ends each evaluation
    if test == "blanking":
        while len(model) < 384:
            model.append(trees.pack(models.filler_tree(rng, leaf_limit=20)))
        config["tree_count"] = len(model)
        config["deadline_us"] = 0xFFFF
        config["detect_threshold"] = (1 << 26) - 1
        write_model(directory, 0, model)
        write_config(directory, 1, config)
        plus["model_trees"] = len(model)
    if test == "model_refused":
        write_model(directory, 1, [trees.pack(models.filler_tree(np.random.default_rng(5), leaf_limit=30000))])
    if test == "descriptor_range":
        bad = bad_descriptors()
        write_model(directory, 2, bad)
        plus["bad_descriptors"] = len(bad)
    if test == "publish_then_drop":
        plus.update(prepare_publish(directory, width, height, model, config, rng))
    if test == "deadline_edge":
        plus.update(prepare_deadline_edge(directory, width, height, config))
    if test == "read_past_window":
        plus.update(prepare_publish(directory, width, height, model, config, rng))
        plus["model_trees"] = PUBLISH_TREES
    if test in BURST_TESTS:
        plus.update(prepare_burst(directory, width, height, config, BURST_TESTS[test]))
    return plus


# Twelve trees with about 20 hits on frame 0, then enough never-rejecting trees in a second set to keep a frame in
# evaluation well into the next frame's capture
PUBLISH_TREES = 12
PUBLISH_HITS = 20
PUBLISH_LONG_TREES = 128


def prepare_publish(directory, width, height, model, config, rng):
    model = model[:PUBLISH_TREES]
    image = detector.read_frame(directory / "frame_0.rgb565", width, height)
    levels = pyramid.pyramid(image, np.asarray(config["power_law"], dtype=np.int64))
    hits, _ = trees.evaluate(levels, model, PUBLISH_TREES, -(1 << 26))
    scores = np.array([hit[0] for hit in hits])
    threshold = int(min(np.unique(scores), key=lambda value: abs(int((scores >= value).sum()) - PUBLISH_HITS)))
    while len(model) < PUBLISH_LONG_TREES:
        model.append(trees.pack(models.filler_tree(rng, leaf_limit=20)))
    short = dict(config, tree_count=PUBLISH_TREES, detect_threshold=threshold)
    write_model(directory, 0, model)
    write_config(directory, 1, short)
    write_config(directory, 2, dict(short, tree_count=PUBLISH_LONG_TREES))
    return {"model_trees": len(model)}


# 24 never-rejecting trees and the lowest threshold, so every window that finishes is a hit
EDGE_TREES = 24
EDGE_PROBE_DEADLINE_US = 200


def prepare_deadline_edge(directory, width, height, config):
    rng = np.random.default_rng(24)
    model = [trees.pack(models.filler_tree(rng, leaf_limit=1000)) for _ in range(EDGE_TREES)]
    write_model(directory, 0, model)
    write_config(directory, 1, dict(config, tree_count=EDGE_TREES, detect_threshold=-(1 << 26),
                                    deadline_us=EDGE_PROBE_DEADLINE_US))
    return {"model_trees": EDGE_TREES}


# A heavy set of never-rejecting trees that keeps frame 0 in evaluation until its DEADLINE of 3,000 us, with every
# finished window a hit, and a light set of its first trees for the frames after it; or a few never-rejecting
# trees alone, which evaluate frame 0 for some hundred microseconds after its last line
BURST_TESTS = {"drop_burst_records": True, "short_frames_slot": True, "drop_burst_light": False,
               "short_frames_light": False, "drop_flood": True}
BURST_TREES = 800
BURST_DEADLINE_US = 3000
BURST_LIGHT_TREES = 8
BURST_FEW_TREES = 20
BURST_HITS = 20


def burst_threshold(directory, width, height, model, config, frame_file, tree_count):
    # Take the threshold that gives about BURST_HITS hits on the frame
    image = detector.read_frame(directory / f"frame_{frame_file}.rgb565", width, height)
    levels = pyramid.pyramid(image, np.asarray(config["power_law"], dtype=np.int64))
    hits, _ = trees.evaluate(levels, model, tree_count, -(1 << 26))
    scores = np.array([hit[0] for hit in hits])
    return int(min(np.unique(scores), key=lambda value: abs(int((scores >= value).sum()) - BURST_HITS)))


def prepare_burst(directory, width, height, config, heavy):
    rng = np.random.default_rng(36)
    count = BURST_TREES if heavy else BURST_FEW_TREES
    model = [trees.pack(models.filler_tree(rng, leaf_limit=1000)) for _ in range(count)]
    write_model(directory, 0, model)
    if heavy:
        write_config(directory, 1, dict(config, tree_count=BURST_TREES, detect_threshold=-(1 << 26),
                                        deadline_us=BURST_DEADLINE_US))
        light = burst_threshold(directory, width, height, model, config, 1, BURST_LIGHT_TREES)
        write_config(directory, 2, dict(config, tree_count=BURST_LIGHT_TREES, detect_threshold=light))
    else:
        few = burst_threshold(directory, width, height, model, config, 0, BURST_FEW_TREES)
        write_config(directory, 1, dict(config, tree_count=BURST_FEW_TREES, detect_threshold=few))
    return {"model_trees": count}


def prepare_case(test, directory, width, height):
    case = catalogue.build(CASE_TESTS[test], width, height)
    catalogue.run(case)
    config = dict(case["config"])

    # Bound the evaluation of short frames as above, except where the scenario needs a deadline above a frame period
    if test != "overload":
        config["deadline_us"] = SHORT_DEADLINE_US
    write_model(directory, 0, case["model"])
    write_config(directory, 1, config)
    for index, image in enumerate(case.get("frames", [case["frame"]])):
        write_frame(directory, index, image)
    return {"model_trees": len(case["model"]), "set_timeout_us": config["deadline_us"] + 10000}


# Simulator

def sources(netlist=None):
    testbench = sorted((ROOT / "tb" / "models").glob("*.sv")) + [ROOT / "tb" / "detector_tb.sv"]
    if netlist:
        # Simulate the netlist with the cell library found at run time and the models it lacks
        cells = pathlib.Path(subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True,
                                            check=True).stdout.strip()) / "ecp5"
        gate = BUILD / "gate"
        design = [gate / "cells_sim_nobram.v", cells / "cells_ff.vh", cells / "cells_io.vh",
                  ROOT / "tests" / "gate" / "ecp5_gate_models.sv", gate / "pll_models.sv", pathlib.Path(netlist)]
        return design + testbench
    packages = sorted(ROOT.glob("rtl/*/*_pkg.sv"))
    rtl = packages + [path for path in sorted(ROOT.glob("rtl/*/*.sv")) if path not in packages]
    return [ROOT / "tb" / "primitives" / "ecp5_models.sv"] + rtl + testbench


# Compile the RTL at -O1, a netlist at -O2, the Verilator runtime at -O2, and the testbench's initial process at
# -O0. Verilator inlines every task call of the scenarios into that one coroutine of about 100,000 lines, which
# GCC took 440 s to compile at -O2, 240 s at -O1, 142 s at -Og and 32 s at -O0. Against -O2 throughout, the smoke
# scenario ran as fast and the first 10 ms of the blanking scenario, mostly its model load, 10% slower.
OPTIMIZE_DESIGN = "-O1"
OPTIMIZE_NETLIST = "-O2"
OPTIMIZE_RUNTIME = "-O2"
OPTIMIZE_SCENARIOS = "-O0"
SCENARIO_PROCESS = re.compile(r"^VlCoroutine \w+___eval_initial__\w+\(.*\) \{$")
SCENARIO_LINES = 20000


def holds_scenarios(path):
    # Look for the definition of an initial coroutine of at least SCENARIO_LINES lines
    lines = path.read_text(errors="replace").splitlines()
    opened = None
    for number, line in enumerate(lines):
        if SCENARIO_PROCESS.match(line):
            opened = number
        elif opened is not None and line == "}":
            if number - opened >= SCENARIO_LINES:
                return True
            opened = None
    return False


def build(width, height, jobs, netlist=None, coverage=False):
    directory = BUILD / (f"top_gate_{width}x{height}" if netlist else f"top_{width}x{height}")
    files = sources(netlist) + [ROOT / "tb" / "detector_tests.svh"]
    # Turn the life optimization off, because with --timing it drops writes to module variables that a timed
    # task call in the same process reads later (seen in Verilator 5.046)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-fno-life", "-O3", "--x-assign", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "detector_tb",
               f"-GFRAME_WIDTH={width}", f"-GFRAME_HEIGHT={height}", f"-I{ROOT / 'tb'}", "-Mdir", str(directory),
               "-o", "detector_tb"]
    if netlist:
        command += ["-DNO_INCLUDES", "-DNETLIST", f"-I{files[1].parent}"]
    if coverage:
        command.append("--coverage-line")
    command += [str(path) for path in sources(netlist)]

    # Key the build by its commands and sources, leaving out the job count
    design_level = OPTIMIZE_NETLIST if netlist else OPTIMIZE_DESIGN
    digest = hashlib.sha256(" ".join(command + [design_level, OPTIMIZE_RUNTIME, OPTIMIZE_SCENARIOS]).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = directory / "build.sha256"
    binary = directory / "detector_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log(f"build: {width}x{height} up to date")
        return binary, None
    log(f"build: verilating detector_tb at {width}x{height}")
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    began = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout
    if result.returncode != 0:
        (directory / "build.log").write_text(output)
        return None, "\n".join([line for line in output.splitlines() if "Error" in line][:20])
    verilated = time.time()

    # Find the scenario coroutine and give it its own optimization level
    scenario_files = [path.name for path in sorted(directory.glob("Vdetector_tb*.cpp")) if holds_scenarios(path)]
    rules = ["include Vdetector_tb.mk", f"OPT_FAST = {design_level}", f"OPT_GLOBAL = {OPTIMIZE_RUNTIME}"]
    for name in scenario_files:
        # Leave the precompiled header out, because GCC refuses one made at another optimization level
        rules += [f"{name[:-4]}.o: OPT_FAST = {OPTIMIZE_SCENARIOS}", f"{name[:-4]}.o: VK_PCH_I_FAST ="]
    (directory / "detector_tb_build.mk").write_text("\n".join(rules) + "\n")

    # Compile on the jobs given
    log(f"build: compiling {width}x{height} on {jobs} jobs, {', '.join(scenario_files) or 'no file'} at "
        f"{OPTIMIZE_SCENARIOS}")
    result = subprocess.run(["make", "-C", str(directory), "-f", "detector_tb_build.mk", f"-j{jobs}", "detector_tb"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output += result.stdout
    (directory / "build.log").write_text(output)
    if result.returncode != 0 or not binary.exists():
        return None, "\n".join([line for line in result.stdout.splitlines() if "rror" in line][:20])
    stamp.write_text(digest.hexdigest())
    log(f"build: {width}x{height} done in {time.time() - began:.0f} s ({verilated - began:.0f} s verilating)")
    return binary, None


# Comparison

def parse_header(data):
    number, flags, count, set_number, unfinished, hits, zero = struct.unpack_from("<IHBBIHH", data, 0)
    return {"number": number, "flags": flags, "count": count, "set": set_number, "unfinished": unfinished,
            "hits": hits, "zero": zero}


class Checker:
    def __init__(self, directory, width, height):
        self.directory = directory
        self.width = width
        self.height = height
        self.problems = []
        self.notes = []
        self.cache = {}
        self.sets = {}
        self.first_frame = None
        self.finished = {}
        self.ends = {}

    def model_memory(self, frame_file, config_file, set_number, number):
        key = (frame_file, config_file, set_number, number)
        if key in self.cache:
            return self.cache[key]
        config = json.loads((self.directory / f"config_{config_file}.json").read_text())
        config["config_number"] = set_number
        config_path = self.directory / f"expect_config_{config_file}_{set_number}.json"
        config_path.write_text(json.dumps(config))
        output = self.directory / f"expect_{frame_file}_{config_file}_{set_number}_{number}.bin"
        command = [sys.executable, "-m", "model.run", str(self.directory / f"frame_{frame_file}.rgb565"),
                   str(self.directory / "model_0.trees"), str(config_path), "--width", str(self.width),
                   "--height", str(self.height), "--frame-number", str(number), "--records", str(output)]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not output.exists():
            self.problems.append(f"model run failed: {result.stdout.strip().splitlines()[-1:]}")
            self.cache[key] = None
        else:
            self.cache[key] = output.read_bytes()
        return self.cache[key]

    def expected_drop(self, number, reason, set_number, long_flag):
        header = records.dropped_header(number, reason, config_number=set_number & 0xFF, long_lines=bool(long_flag))
        return records.header_bytes(header)

    def header_rules(self, label, header):
        # Check the rules that tie the header fields to each other
        flags = header["flags"]
        reason = flags >> 6 & 3
        rules = [
            (flags & RESERVED_FLAGS == 0 and header["zero"] == 0, "reserved bits are not zero"),
            (bool(flags & VALID) == (reason == 0), "VALID does not match the drop reason"),
            (bool(flags & UNFINISHED) == (header["unfinished"] != 0), "UNFINISHED does not match the unfinished count"),
            (bool(flags & HIT_OVERFLOW) == (header["hits"] > 256), "HIT_OVERFLOW does not match the hit count"),
            (not flags & RECORD_OVERFLOW or header["count"] == 64, "RECORD_OVERFLOW with fewer than 64 records"),
            (header["count"] <= min(64, header["hits"]), "more records than hits"),
            (reason == 0 or (header["count"], header["hits"], header["unfinished"], flags & 0x3F) == (0, 0, 0, 0),
             "a dropped frame shows records, hits, unfinished windows or flags"),
        ]
        for holds, text in rules:
            if not holds:
                self.problems.append(f"{label}: {text} (flags 0x{flags:04x}, {header['count']} records, "
                                     f"{header['hits']} hits, {header['unfinished']} unfinished)")

    def expected_reset(self, frame):
        # A frame lost in a core reset is published with every window unfinished and nothing else
        flags = VALID | ABORTED | UNFINISHED | (LONG if frame["long"] else 0)
        return struct.pack("<IHBBIHH", frame["number"] & 0xFFFFFFFF, flags, 0, frame["set"] & 0xFF,
                           pyramid.window_count(self.width, self.height), 0, 0)

    def check_preempted(self, label, frame, data, aborted=True):
        # Records of a frame preempted or disabled mid-frame, or ended by its deadline behind an older frame,
        # come from the hits of the windows evaluated before it ended, in hit order
        header = parse_header(data)
        problems = len(self.problems)
        config = json.loads((self.directory / f"config_{self.config_of(frame['set'])}.json").read_text())
        image = detector.read_frame(self.directory / f"frame_{frame['file']}.rgb565", self.width, self.height)
        result = detector.run_frame(image, detector.read_model(self.directory / "model_0.trees"), config)
        hits = {(hit[1], hit[2], hit[3]): hit[0] for hit in result["hits"]}
        expected_flags = VALID | (ABORTED if aborted else 0) | UNFINISHED | (LONG if frame["long"] else 0)
        if header["flags"] & ~(HIT_OVERFLOW | RECORD_OVERFLOW) != expected_flags:
            self.problems.append(f"{label}: flags 0x{header['flags']:04x} after its early end, expected "
                                 f"0x{expected_flags:04x} with the overflow bits")
        windows = pyramid.window_count(self.width, self.height)
        if not 0 < header["unfinished"] <= windows or header["hits"] > len(hits):
            self.problems.append(f"{label}: {header['unfinished']} unfinished windows of {windows} and "
                                 f"{header['hits']} hits of {len(hits)} after its early end")
        previous = None
        for index in range(header["count"]):
            x0, y0, x1, y1, score, level, i, j, zero = struct.unpack_from("<HHHHiBBBB", data,
                                                                          HEADER_BYTES + RECORD_BYTES * index)
            key = records.hit_key((score, level, i, j))
            if hits.get((level, i, j)) != score or (x0, y0, x1, y1) != records.box(level, i, j) or zero:
                self.problems.append(f"{label}: record {index} (level {level}, {i}, {j}, score {score}) is not a "
                                     f"hit of the model with its box")
            elif previous is not None and key <= previous:
                self.problems.append(f"{label}: record {index} breaks the hit order")
            previous = key
        if len(self.problems) == problems:
            self.notes.append(f"{label}: ended early, {header['count']} records from the model's hits, "
                              f"{header['unfinished']} of {windows} windows unfinished")

    def compare(self, camera, frame, data):
        header = parse_header(data)
        label = f"camera {camera} frame {frame['number']}"
        if len(data) != HEADER_BYTES + RECORD_BYTES * min(header["count"], 64):
            self.problems.append(f"{label}: {len(data)} bytes read for {header['count']} records")
            return
        if header["set"] != frame["set"] & 0xFF:
            self.problems.append(f"{label}: header shows configuration set {header['set']}, expected {frame['set']}")
        self.header_rules(label, header)
        if frame["preempted"]:
            self.check_preempted(label, frame, data)
            return
        if frame["late"] and header["flags"] & UNFINISHED:
            self.check_preempted(label, frame, data, aborted=False)
            return
        if frame["unevaluated"]:
            self.compare_unevaluated(label, frame, data)
            return
        if frame["edge"]:
            self.compare_edge(label, camera, frame, data)
            return
        if frame["either"] and header["flags"] >> 6 & 3:
            # A frame that may be dropped for want of a slot shows its drop header alone
            reason = header["flags"] >> 6 & 3
            expected = self.expected_drop(frame["number"], reason, frame["set"], frame["long"])
            if data != expected:
                self.problems.append(f"{label}: header of the frame dropped with reason {reason} differs")
                self.describe(label, data, expected)
            else:
                self.notes.append(f"{label}: dropped with reason {reason} before it had a slot")
            return
        if frame["aborted"]:
            expected = self.expected_reset(frame)
            if data != expected:
                self.problems.append(f"{label}: header after the core reset differs from the specification's")
                self.describe(label, data, expected)
            else:
                self.notes.append(f"{label}: aborted by the core reset, flags 0x{header['flags']:04x}, "
                                  f"{header['unfinished']} windows unfinished, header as specified")
            return
        if frame["drop"]:
            expected = self.expected_drop(frame["number"], frame["drop"], frame["set"], frame["long"])
        else:
            memory = self.model_memory(frame["file"], self.config_of(frame["set"]), frame["set"], frame["number"])
            if memory is None:
                return
            expected_header = parse_header(memory)
            flags = expected_header["flags"] | (LONG if frame["long"] else 0)
            memory = memory[:4] + struct.pack("<H", flags) + memory[6:]
            expected = memory[:HEADER_BYTES + RECORD_BYTES * expected_header["count"]]
        if frame["deadline"]:
            # Take the unfinished count from the data, because the deadline, not the model, decides it
            if not header["flags"] & UNFINISHED or header["unfinished"] == 0:
                self.problems.append(f"{label}: not ended by its deadline (flags 0x{header['flags']:04x})")
            flags = struct.unpack_from("<H", expected, 4)[0] | UNFINISHED
            expected = (expected[:4] + struct.pack("<H", flags) + expected[6:8] + data[8:12] + expected[12:])
        if data != expected:
            self.problems.append(f"{label}: record set differs from the model")
            self.describe(label, data, expected)
        else:
            self.notes.append(f"{label}: {header['count']} records, flags 0x{header['flags']:04x}, bit-exact")

    # A frame ended by its deadline: its hits are those of the windows that its engines reported before the frame's
    # stop reached them, and every other window is unfinished
    def compare_edge(self, label, camera, frame, data):
        header = parse_header(data)
        windows = pyramid.window_count(self.width, self.height)
        if header["hits"] + header["unfinished"] > windows:
            self.problems.append(f"{label}: {header['hits']} hits and {header['unfinished']} unfinished windows "
                                 f"exceed the frame's {windows} windows, so a window counted as unfinished has a hit")
        if (camera, frame["number"]) not in self.ends:
            self.problems.append(f"{label}: the core's end of frame was not logged")
            return
        finished = self.finished.get((camera, frame["number"]), set())
        config = json.loads((self.directory / f"config_{self.config_of(frame['set'])}.json").read_text())
        image = detector.read_frame(self.directory / f"frame_{frame['file']}.rgb565", self.width, self.height)
        result = detector.run_frame(image, detector.read_model(self.directory / "model_0.trees"), config)
        hits = [hit for hit in result["hits"] if (hit[1], hit[2], hit[3]) in finished]
        fields, kept = records.frame_records(hits, frame["number"], frame["set"] & 0xFF,
                                             unfinished=windows - len(finished), long_lines=bool(frame["long"]))
        expected = records.record_set_bytes(fields, kept)
        if data != expected:
            self.problems.append(f"{label}: record set differs from the model's over the {len(finished)} windows "
                                 f"reported before the frame's stop")
            self.describe(label, data, expected)
        else:
            self.notes.append(f"{label}: {len(finished)} windows finished, {header['unfinished']} unfinished, "
                              f"{header['count']} records, bit-exact")

    # A frame completed while DETECT_EN is clear: aborted, every window unfinished, no hit and no record
    def compare_unevaluated(self, label, frame, data):
        header, _ = records.frame_records([], frame["number"], frame["set"] & 0xFF,
                                          unfinished=pyramid.window_count(self.width, self.height), aborted=True,
                                          long_lines=bool(frame["long"]))
        expected = records.header_bytes(header)
        if data != expected:
            self.problems.append(f"{label}: header of a frame completed with DETECT_EN clear differs")
            self.describe(label, data, expected)
        else:
            self.notes.append(f"{label}: not evaluated, flags 0x{header['flags']:04x}, "
                              f"{header['unfinished']} windows unfinished")

    def describe(self, label, data, expected):
        got, want = parse_header(data), parse_header(expected)
        for name in want:
            if got[name] != want[name]:
                self.problems.append(f"{label}: header {name} is {got[name]}, model gives {want[name]}")
        for index in range(max(got["count"], want["count"])):
            offset = HEADER_BYTES + RECORD_BYTES * index
            if data[offset:offset + 16] != expected[offset:offset + 16]:
                self.problems.append(f"{label}: record {index} is {data[offset:offset + 16].hex()}, "
                                     f"model gives {expected[offset:offset + 16].hex()}")
                break

    def config_of(self, set_number):
        return self.commits.get(set_number, 1)

    def monitor(self, camera, number, frame):
        path = self.directory / "monitor.hex"
        if not path.exists():
            self.problems.append("monitor capture missing")
            return
        captured = np.array([int(line, 16) for line in path.read_text().split()], dtype=np.int64)
        image = np.fromfile(self.directory / f"frame_{frame['file']}.rgb565", dtype="<u2").astype(np.int64)
        red, green, blue = image >> 11 & 31, image >> 5 & 63, image & 31
        expected = ((red << 3 | red >> 2) << 16) | ((green << 2 | green >> 4) << 8) | (blue << 3 | blue >> 2)
        expected = expected.reshape(self.height, self.width)
        data = self.sets.get((camera, number))
        if data is not None:
            for index in range(parse_header(data)["count"]):
                x0, y0, x1, y1 = struct.unpack_from("<HHHH", data, HEADER_BYTES + RECORD_BYTES * index)
                for x in range(x0, min(x1, self.width)):
                    for y in (y0, y1 - 1):
                        if 0 <= y < self.height:
                            expected[y, x] = GREEN
                for y in range(y0, min(y1, self.height)):
                    for x in (x0, x1 - 1):
                        if 0 <= x < self.width:
                            expected[y, x] = GREEN
        differ = np.argwhere(captured.reshape(self.height, self.width) != expected)
        if differ.size:
            y, x = differ[0]
            self.problems.append(f"monitor: {len(differ)} pixels differ, first ({x}, {y}) shows "
                                 f"{captured[y * self.width + x]:06x}, expected {expected[y, x]:06x}")
        else:
            self.notes.append(f"monitor: camera {camera} frame {number} shown with its boxes, pixel-exact")

    # Compare a camera 0 frame's pyramid slot with the model's pyramid of the set it took, by default the first
    # frame, which slot 0 holds
    def check_slot(self, frame=None, name="sdram_a_slot0.hex", slot=0):
        path = self.directory / name
        frame = frame or self.first_frame
        if frame is None:
            self.problems.append("slot check: camera 0 sent no frame")
            return
        if not path.exists():
            self.problems.append("slot check: the slot dump is missing")
            return
        config = detector.read_config(self.directory / f"config_{self.config_of(frame['set'])}.json")
        image = detector.read_frame(self.directory / f"frame_{frame['file']}.rgb565", self.width, self.height)
        levels = pyramid.pyramid(image, config["power_law"])
        expected = pyramid.slot_image(levels, self.width, self.height)
        # Read unwritten words, which the memory model prints as x, as -1
        words = np.array([-1 if "x" in line else int(line, 16) for line in path.read_text().split()],
                         dtype=np.int64)
        if words.size < expected.size:
            self.problems.append(f"slot check: the slot dump holds {words.size} words, fewer than {expected.size}")
            return
        differ = {}
        for plane in pyramid.slot_layout(self.width, self.height)["planes"]:
            span = slice(plane["base"], plane["base"] + plane["words"])
            wrong = np.flatnonzero(words[span] != expected[span].astype(np.int64))
            if wrong.size:
                differ.setdefault(plane["level"], set()).update((wrong // plane["row_words"]).tolist())
        if differ:
            for level, rows in sorted(differ.items()):
                self.problems.append(f"slot check: frame {frame['number']} level {level} differs from the model "
                                     f"in {len(rows)} rows, {min(rows)} to {max(rows)}")
        else:
            self.notes.append(f"slot check: frame {frame['number']} pyramid in slot {slot} matches the model with "
                              f"configuration set {frame['set']}, cell for cell")

    def check(self, events_text):
        self.commits = {0: 1}
        frames_sent = []
        annotations = {}
        ended = False
        bandread = None
        for line in events_text.splitlines():
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "commit":
                self.commits[int(words[1])] = int(words[2])
            elif kind in ("skip", "aborted", "preempted", "disabled", "deadline", "unevaluated", "late", "edge",
                          "spare", "either") and len(words) == 3:
                annotations[(int(words[1]), int(words[2]))] = kind
            elif kind == "frame":
                camera, number, file, set_number, drop, long_flag = map(int, words[1:7])
                frame = {"camera": camera, "number": number, "file": file, "set": set_number, "drop": drop,
                         "long": long_flag, "read": False,
                         "skip": annotations.get((camera, number)) == "skip",
                         "aborted": annotations.get((camera, number)) == "aborted",
                         "preempted": annotations.get((camera, number)) in ("preempted", "disabled"),
                         "deadline": annotations.get((camera, number)) == "deadline",
                         "late": annotations.get((camera, number)) == "late",
                         "edge": annotations.get((camera, number)) == "edge",
                         "spare": annotations.get((camera, number)) == "spare",
                         "either": annotations.get((camera, number)) == "either",
                         "unevaluated": annotations.get((camera, number)) == "unevaluated"}
                annotations.pop((camera, number), None)
                frames_sent.append(frame)
                if camera == 0 and self.first_frame is None:
                    self.first_frame = frame
            elif kind == "set":
                camera = int(words[1])
                data = bytes.fromhex(words[2])
                number = parse_header(data)["number"]
                matches = [f for f in frames_sent if f["camera"] == camera and f["number"] == number]
                if not matches:
                    self.problems.append(f"camera {camera}: set of frame {number}, which was never sent")
                    continue
                frame = matches[-1]
                frame["read"] = True
                self.sets[(camera, number)] = data
                if not frame["skip"]:
                    self.compare(camera, frame, data)
            elif kind == "monitor":
                camera, number = int(words[1]), int(words[2])
                matches = [f for f in frames_sent if f["camera"] == camera and f["number"] == number]
                if matches:
                    self.monitor(camera, number, matches[-1])
                else:
                    self.problems.append(f"monitor: camera {camera} frame {number} was never read")
            elif kind == "finished":
                camera, number, level, column, row = map(int, words[1:6])
                self.finished.setdefault((camera, number), set()).add((level, column, row))
            elif kind == "ended":
                camera, number, finished, aligned, offset = map(int, words[1:6])
                self.ends[(camera, number)] = (finished, aligned, offset)
            elif kind == "bandread":
                bandread = [int(word) for word in words[1:5]]
            elif kind == "slotdump":
                camera, number, slot = map(int, words[1:4])
                matches = [f for f in frames_sent if f["camera"] == camera and f["number"] == number]
                if matches:
                    self.check_slot(matches[-1], words[4], slot)
                else:
                    self.problems.append(f"slot check: camera {camera} frame {number} was never sent")
            elif kind == "error":
                self.problems.append("testbench: " + " ".join(words[1:]))
            elif kind == "end":
                ended = True
        for frame in frames_sent:
            if not frame["read"] and frame["spare"]:
                self.notes.append(f"camera {frame['camera']} frame {frame['number']}: header not read, which a "
                                  f"publication finding six sets unread may lose")
            elif not frame["read"] and not frame["skip"]:
                self.problems.append(f"camera {frame['camera']} frame {frame['number']}: no record set read")
        if not ended:
            self.problems.append("the simulation did not reach its end")
        return bandread



# Compare the records and figures that an earlier or still running simulation has logged
def check_again(test, directory, width, height, began):
    checker = Checker(directory, width, height)
    events = directory / "events.txt"
    bandread = checker.check(events.read_text() if events.exists() else "")
    return test, checker.problems, checker.notes, bandread, time.time() - began

# Lines of the simulator's own fatal errors and stops, some led by the time in brackets
SIMULATOR_STOP = re.compile(r"^(\[\d+\] )?%(Fatal|Error)")


def run_test(binary, test, width, height, trees_wanted, limit_ms, wall_limit, case_name, spi_high, nominal, gate,
             coverage=False):
    directory = (SCENARIO_ROOT or BUILD) / (f"gate_{width}x{height}" if gate else f"{width}x{height}") / test
    began = time.time()
    log(f"RUN  {test}")
    if CHECK_ONLY:
        return check_again(test, directory, width, height, began)
    try:
        plus = prepare(test, directory, width, height, trees_wanted, case_name)
    except (ValueError, OSError) as error:
        return test, [f"cannot prepare the inputs: {error}"], [], None, 0.0
    command = [str(binary), f"+test={test}", f"+cases={directory}", f"+limit_ms={limit_ms}"]
    command += [f"+{name}={value}" for name, value in plus.items()]
    command.append(f"+spi_high={spi_high[test] if isinstance(spi_high, dict) else spi_high}")
    command.append(f"+sdram_round_trip_ns={ROUND_TRIP_NS[test]}")
    if nominal:
        command.append("+nominal_blanking")
    command += EXTRA_PLUSARGS

    # Keep each scenario's coverage in its own folder, because the simulator writes logs/coverage.dat by default
    coverage_file = directory / "coverage.dat"
    if coverage:
        command.append(f"+verilator+coverage+file+{coverage_file}")
    try:
        with open(directory / "sim.log", "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=wall_limit)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    checker = Checker(directory, width, height)
    events = directory / "events.txt"
    bandread = checker.check(events.read_text() if events.exists() else "")
    log_path = directory / "sim.log"
    if log_path.exists():
        stops = [line.strip() for line in log_path.read_text(errors="replace").splitlines()
                 if SIMULATOR_STOP.match(line)]
        checker.problems += [f"simulator: {line}" for line in stops[:5]]
    if test in SLOT_CHECKS:
        checker.check_slot()
    if code is None:
        checker.problems.append(f"wall-clock limit of {wall_limit} s reached")
    elif code != 0:
        checker.problems.append(f"simulator exit code {code}")
    if coverage and not coverage_file.exists():
        checker.problems.append("no coverage data written")
    return test, checker.problems, checker.notes, bandread, time.time() - began


# Full-length figures

def model_figures(directory, frame_file, width, height, cache):
    # Run the bit-exact model once per distinct frame for its tree and window totals
    from model import detector
    path = directory / f"frame_{frame_file}.rgb565"
    key = hashlib.sha256(path.read_bytes()).hexdigest()
    if key not in cache:
        result = detector.run_frame(detector.read_frame(path, width, height),
                                    detector.read_model(directory / "model_0.trees"),
                                    detector.read_config(directory / "config_1.json"))
        windows = sum(level.size for level in result["evaluated"])
        cache[key] = (sum(int(level.sum()) for level in result["evaluated"]), windows)
    return cache[key]


def full_length_report(directory, width, height, frames_wanted, notes, label):
    events = directory / "events.txt"
    if not events.exists():
        return ["no events written, so no frame figures"], []
    problems = []
    files = {}
    unfinished = {}
    rows = []
    channels = {}
    for line in events.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "frame":
            files[(int(words[1]), int(words[2]))] = int(words[3])
        elif words[0] == "set":
            header = parse_header(bytes.fromhex(words[2]))
            unfinished[(int(words[1]), header["number"])] = header["unfinished"]
        elif words[0] == "figures" and len(words) == 14:
            rows.append([int(word) for word in words[1:14]])
        elif words[0] == "channel" and len(words) == 6:
            channels[int(words[1])] = [int(word) for word in words[2:6]]
        elif words[0] in ("figures", "channel"):
            problems.append(f"unparsed line in events.txt: {line}")

    # Check every frame's figures against its limits
    cache = {}
    table = [f"{label}: frame figures",
             "  camera  frame  bit-exact  unfinished  last line to records (ms)  trees/window (model)  "
             "band reads  SDRAM efficiency (saturated)  SDRAM busy"]
    for (camera, number, ended, published, period, trees_seen, windows_seen, read, written, cycles, moved,
         saturated, saturated_moved) in rows:
        frame_label = f"camera {camera} frame {number}"
        exact = any(note.startswith(frame_label + ":") and note.endswith("bit-exact") for note in notes)
        left = unfinished.get((camera, number))
        latency = (published - ended) / 1e6
        model_trees, model_windows = model_figures(directory, files.get((camera, number), 0), width, height, cache)
        factor = read / written if written else float("inf")
        efficiency = saturated_moved / saturated if saturated else 0.0
        measured = trees_seen / windows_seen if windows_seen else 0.0
        table.append(f"  {camera:6d}  {number:5d}  {'yes' if exact else 'NO':>9s}  {left if left is not None else '-':>10}"
                     f"  {latency:12.2f} of {period / 1e6:.2f}  {measured:12.3f} ({model_trees / model_windows:.3f})"
                     f"  {factor:10.3f}  {100 * efficiency:15.1f}% ({100 * saturated / max(cycles, 1):4.1f}%)"
                     f"  {100 * moved / max(cycles, 1):9.1f}%")
        if not exact:
            problems.append(f"{frame_label}: records not bit-exact")
        if left != 0:
            problems.append(f"{frame_label}: {left} windows unfinished")
        if latency > period / 1e6:
            problems.append(f"{frame_label}: records readable {latency:.2f} ms after the last line, "
                            f"beyond the frame period of {period / 1e6:.2f} ms")
        if left == 0 and (trees_seen, windows_seen) != (model_trees, model_windows):
            problems.append(f"{frame_label}: engines evaluated {trees_seen} trees over {windows_seen} windows, "
                            f"the model {model_trees} over {model_windows}")
        if left is not None and windows_seen + left != model_windows:
            problems.append(f"{frame_label}: {windows_seen} windows finished and {left} unfinished, "
                            f"of {model_windows}")
        if factor > BAND_READ_LIMIT:
            problems.append(f"{frame_label}: band-read factor {factor:.3f} above {BAND_READ_LIMIT}")
        if not saturated:
            problems.append(f"{frame_label}: SDRAM {'AB'[camera]} never saturated after the last line, "
                            f"so its efficiency is not measured")
        elif efficiency < EFFICIENCY_LIMIT:
            problems.append(f"{frame_label}: SDRAM {'AB'[camera]} efficiency {100 * efficiency:.1f}% "
                            f"below {100 * EFFICIENCY_LIMIT:.0f}%")
    for camera in (0, 1):
        reported = sum(1 for row in rows if row[0] == camera)
        if reported < frames_wanted:
            problems.append(f"camera {camera}: figures of {reported} frames, {frames_wanted} wanted")
        if camera in channels:
            cycles, moved, saturated, saturated_moved = channels[camera]
            table.append(f"  SDRAM {'AB'[camera]} over the run: {saturated_moved} words in {saturated} saturated "
                         f"cycles ({100 * saturated_moved / max(saturated, 1):.1f}%), {moved} words in {cycles} "
                         f"cycles ({100 * moved / max(cycles, 1):.1f}% busy)")
        else:
            problems.append(f"SDRAM {'AB'[camera]}: no channel totals written")
    return problems, table


# Simulated milliseconds of each scenario in the last runs, so that the pool starts the longest first. The
# simulator's speed hardly depends on the frame size, so the wall time follows the simulated time.
SIMULATED_MS = {
    "160x120": {"overload": 45, "blanking": 28, "display_switch": 22, "first_cycle": 22, "resets": 20,
                "malformed": 15, "detect_enable": 10, "unplug": 10, "drift": 8, "model_refused": 7, "hold": 6,
                "boundary": 5, "commit": 5, "drop_tail": 5, "cascade": 4, "overflow": 4, "bandread": 3,
                "descriptor_range": 3, "smoke": 3, "deadline_edge": 15, "publish_then_drop": 11},
    "320x240": {"monitor": 34, "drift": 25, "smoke": 10},
}
SIMULATED_MS["160x120"].update({"reset_before_pixels": 11, "drop_last_line": 14})
SIMULATED_MS["160x120"].update({"drop_burst_records": 25, "short_frames_slot": 24, "drop_burst_light": 6,
                                "short_frames_light": 6, "read_past_window": 4})
SIMULATED_MS["160x120"].update({"drop_flood": 27})


def wall_limit(limit, simulated_ms):
    # Give a scenario the limit for every 20 ms it simulates, because the longest ones ran past a fixed
    # limit on a loaded machine while still advancing
    return int(limit * max(1.0, simulated_ms / 20))


def geometry_name(width, height):
    return f"{width}x{height}"


def read_misses(width, height):
    # Read the listed misses, failing scenarios that stay in the suite with their reason
    listed = {}
    misses_path = pathlib.Path(__file__).with_name("known_misses.tsv")
    if misses_path.exists():
        for line in misses_path.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise ValueError(f"malformed line in {misses_path.name}: {line}")
            scenario, geometry, reason = fields
            if geometry in ("*", geometry_name(width, height)):
                listed[scenario] = reason
    return listed


def default_parallel():
    return max(1, int(os.environ.get("TEST_JOBS") or os.cpu_count() or 1))


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Run the top-level testbench scenarios.")
    parser.add_argument("--width", type=int, default=int(os.environ.get("FRAME_WIDTH", 160)))
    parser.add_argument("--height", type=int, default=int(os.environ.get("FRAME_HEIGHT", 120)))
    parser.add_argument("--geometry", action="append", metavar="WxH",
                        help="frame size to run, repeatable, so that several sizes share one pool; overrides "
                        "--width and --height")
    parser.add_argument("--tests", help="comma-separated scenario names, all but monitor at 160x120 and "
                        f"{', '.join(LARGE_FRAME_TESTS)} on larger frames by default")
    parser.add_argument("--trees", type=int, default=16, help="tree count of the model")
    parser.add_argument("--limit-ms", type=float, default=150.0, help="simulated time limit per scenario")
    parser.add_argument("--wall-limit", type=int, default=1800, help="wall-clock limit in seconds per scenario of up to 20 simulated ms, and in proportion beyond")
    parser.add_argument("--parallel", type=int, default=default_parallel(),
                        help="cores for the builds and scenarios, TEST_JOBS or every core by default")
    parser.add_argument("--case", help="catalogue case whose frame, model and configuration every scenario uses")
    parser.add_argument("--gate", help="simulate this synthesized netlist instead of the RTL")
    parser.add_argument("--nominal-blanking", action="store_true",
                        help="send frames with the nominal camera blanking instead of the shortened one")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage and leave coverage.dat in every scenario folder")
    parser.add_argument("--build-dir", type=pathlib.Path,
                        help="folder for the simulator build and the scenario folders, build/tb by default")
    parser.add_argument("--frames", type=int,
                        help="frames per camera of the drift and full_length scenarios, 3 and 5 by default")
    parser.add_argument("--build-only", action="store_true",
                        help="verilate the testbench and stop, so that several runs can then share the build")
    parser.add_argument("--check-only", action="store_true",
                        help="check the events already logged in the scenario folders without simulating")
    parser.add_argument("--run-dir", type=pathlib.Path,
                        help="folder for the scenario folders, so that runs of different cases share one build")
    arguments = parser.parse_args()
    if arguments.build_dir:
        BUILD = arguments.build_dir.absolute()

    # Pass the frame count and keep the scenario folders apart
    global SCENARIO_ROOT, CHECK_ONLY
    CHECK_ONLY = arguments.check_only
    if arguments.frames:
        EXTRA_PLUSARGS.append(f"+frames={arguments.frames}")
    if arguments.run_dir:
        SCENARIO_ROOT = arguments.run_dir.absolute()

    # Take the frame sizes and each one's scenarios
    geometries = []
    for text in arguments.geometry or [geometry_name(arguments.width, arguments.height)]:
        try:
            width, height = (int(value) for value in text.lower().split("x"))
        except ValueError:
            log(f"cannot read the frame size {text}, expected WxH")
            return 2
        geometries.append((width, height))
    several = len(geometries) > 1
    plans = {}
    for width, height in geometries:
        names = arguments.tests or ",".join(SMALL_FRAME_TESTS if width <= 160 else LARGE_FRAME_TESTS)
        tests = [name for name in names.split(",") if name]
        unknown = [name for name in tests if name not in TESTS]
        if unknown:
            log(f"unknown scenarios: {', '.join(unknown)}")
            return 2
        try:
            listed = read_misses(width, height)
        except ValueError as error:
            log(str(error))
            return 2
        plans[(width, height)] = {"tests": tests, "listed": listed, "passed": 0, "failed": 0, "missed": 0,
                                  "began": time.time(), "seconds": 0.0}

    def closing(width, height, plan):
        prefix = f"top testbench {geometry_name(width, height)}: " if several else ""
        if plan["missed"]:
            log(f"{prefix}{plan['missed']} listed misses, see known_misses.tsv")
        if several:
            log(f"{prefix}{plan['passed']} passed, {plan['failed']} failed, {plan['missed']} listed misses "
                f"in {plan['seconds']:.0f} s")
        else:
            log(f"{plan['passed']} passed, {plan['failed']} failed")

    if shutil.which("verilator") is None:
        log("verilator is missing")
        for (width, height), plan in plans.items():
            plan["failed"] = len(plan["tests"])
            closing(width, height, plan)
        return 1

    for width, height in geometries:
        log(f"top testbench: {len(plans[(width, height)]['tests'])} scenarios at {geometry_name(width, height)}")
    log(f"top testbench: {arguments.parallel} cores for the builds and scenarios")

    def report(width, height, outcome):
        name, problems, notes, bandread, seconds = outcome
        plan = plans[(width, height)]
        label = f"{name} {geometry_name(width, height)}" if several else name
        listed = plan["listed"]

        # Check and print the figures of every frame of a full-length run
        if name == FULL_LENGTH:
            directory = (SCENARIO_ROOT or BUILD) / geometry_name(width, height) / name
            more, table = full_length_report(directory, width, height, arguments.frames or 5, notes,
                                             arguments.case or "figures")
            problems = problems + more
            for line in table:
                log(line)
        for line in notes:
            log(f"  {label}: {line}")
        if bandread and bandread[1] and bandread[3]:
            log(f"  {label}: band-read factor {bandread[0] / bandread[1]:.3f} on SDRAM A, "
                f"{bandread[2] / bandread[3]:.3f} on SDRAM B")
        elif name == "bandread":
            problems = problems + ["no pyramid words were written, so the band-read factor is undefined"]
        if problems and name in listed:
            plan["missed"] += 1
            log(f"MISS {label} ({seconds:.0f} s), listed: {listed[name]}")
            for problem in problems[:30]:
                log(f"     {problem}")
        elif problems:
            plan["failed"] += 1
            log(f"FAIL {label} ({seconds:.0f} s)")
            for problem in problems[:30]:
                log(f"     {problem}")
        else:
            plan["passed"] += 1
            note = ", listed as a miss but passes now" if name in listed else ""
            log(f"PASS {label} ({seconds:.0f} s){note}")

    # Build every size at once on its share of the cores, then run the scenarios of each size as soon as its build
    # is done, longest first across the sizes, one core each
    share = max(1, arguments.parallel // len(geometries))
    free = arguments.parallel
    ready = []
    order = 0
    remaining = {key: len(plan["tests"]) for key, plan in plans.items()}
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel + len(geometries)) as pool:
        running = {}
        for width, height in geometries:
            future = pool.submit(build, width, height, share, arguments.gate, arguments.coverage)
            running[future] = ("build", width, height)
            free -= share
        while running:
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                kind, width, height = running.pop(future)
                plan = plans[(width, height)]
                if kind == "build":
                    free += share
                    binary, error = future.result()
                    if binary is None:
                        log(f"build of {geometry_name(width, height)} failed:\n{error}")
                        plan["failed"] = len(plan["tests"])
                        remaining[(width, height)] = 0
                        closing(width, height, plan)
                        status = 1
                        continue
                    if arguments.build_only:
                        log(f"build: {binary}")
                        continue
                    estimates = SIMULATED_MS.get(geometry_name(width, height), {})
                    for name in plan["tests"]:
                        order += 1
                        heapq.heappush(ready, (-estimates.get(name, 0), order, name, width, height, binary))
                    continue
                free += 1
                report(width, height, future.result())
                remaining[(width, height)] -= 1
                if remaining[(width, height)] == 0:
                    plan["seconds"] = time.time() - plan["began"]
                    closing(width, height, plan)
                    if plan["failed"]:
                        status = 1

            # Start the longest scenarios that the free cores allow
            while ready and free > 0:
                negative_ms, _, name, width, height, binary = heapq.heappop(ready)
                future = pool.submit(run_test, binary, name, width, height, arguments.trees, arguments.limit_ms,
                                     wall_limit(arguments.wall_limit, -negative_ms), arguments.case, SPI_HIGH,
                                     arguments.nominal_blanking,
                                     arguments.gate, arguments.coverage)
                running[future] = ("scenario", width, height)
                free -= 1
    if several:
        log(f"{sum(plan['passed'] for plan in plans.values())} passed, "
            f"{sum(plan['failed'] for plan in plans.values())} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
