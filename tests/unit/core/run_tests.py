#!/usr/bin/env python3
"""Detector core tests against the window evaluation reference."""

import argparse
import bisect
import copy
import os
import subprocess
import sys
import time

import numpy as np

import generate as reference

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..')))
from model import pyramid as model_pyramid  # noqa: E402
from model import trees as model_trees  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'core')
SOURCES = ['tb/primitives/ecp5_models.sv', 'rtl/core/core_pkg.sv', 'rtl/common/cdc_sync.sv', 'rtl/common/async_fifo.sv',
           'rtl/core/band_ram.sv', 'rtl/core/return_fifo.sv', 'rtl/core/model_store.sv', 'rtl/core/band_loader.sv',
           'rtl/core/group_fetch.sv', 'rtl/core/tree_engine.sv', 'rtl/core/strip_dispatcher.sv', 'rtl/core/detector_core.sv']
CYCLES_PER_MICROSECOND = 125
ENGINES = 3

# Simulator options for every run, such as random initial register values
RUN_OPTIONS = []


def build(width, height):
    """Build the testbench for one frame geometry and return the binary."""
    directory = os.path.join(BUILD, 'sim_%dx%d_%d' % (width, height, ENGINES))
    binary = os.path.join(directory, 'Vdetector_core')
    os.makedirs(directory, exist_ok=True)
    print('building %dx%d testbench' % (width, height), flush=True)
    command = ['verilator', '--cc', '--exe', '--build', '-O2', '-j', '4', '--x-assign', 'unique',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'detector_core',
               '-GFRAME_WIDTH=%d' % width, '-GFRAME_HEIGHT=%d' % height, '-GNUM_ENGINES=%d' % ENGINES,
               '-CFLAGS', '-O2', '--Mdir', directory, '-o', 'Vdetector_core']
    command += [os.path.join(ROOT, s) for s in SOURCES] + [os.path.join(HERE, 'core_tb.cpp')]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise RuntimeError('testbench build failed')
    return binary


def evaluate(pyramid, trees, tree_count, detect_threshold):
    """Return the model's sorted hits and the trees evaluated per window."""
    descriptors = [reference.descriptor(trees, k) for k in range(len(trees['reject']))]
    hits, per_level = model_trees.evaluate(pyramid, descriptors, tree_count, detect_threshold)
    counts = np.concatenate([level.reshape(-1) for level in per_level])
    return sorted(hits), counts


def slot_image(pyramid, width, height):
    """Lay out a pyramid in one slot with the model's layout."""
    image = np.zeros(reference.SLOT_WORDS, dtype=np.uint32)
    words = model_pyramid.slot_image(pyramid, width, height)
    image[:words.size] = words
    return image


class Log:
    """Parsed testbench log."""

    def __init__(self, path):
        self.hits, self.ends, self.frees, self.commands, self.takes, self.marks = [], [], [], [], [], {}
        self.cycles = None
        with open(path) as log:
            for line in log:
                fields = line.split()
                if not fields:
                    continue
                kind, values = fields[0], fields[1:]
                if kind == 'hit':
                    self.hits.append(tuple(int(v) for v in values))
                elif kind == 'end':
                    self.ends.append(tuple(int(v) for v in values))
                elif kind == 'free':
                    self.frees.append(tuple(int(v) for v in values))
                elif kind == 'cmd':
                    self.commands.append(tuple(int(v) for v in values))
                elif kind == 'take':
                    self.takes.append(tuple(int(v) for v in values))
                elif kind == 'mark':
                    self.marks[values[1]] = int(values[0])
                elif kind == 'cycles':
                    self.cycles = int(values[0])
                else:
                    raise ValueError('unparsed log line: ' + line)
        if self.cycles is None:
            raise ValueError('log has no closing cycle count')

    def frame_hits(self):
        """Split the hits by frame, in the order of the frame ends."""
        result = []
        taken = [0] * len(self.hits)
        for end in self.ends:
            time_end, hit_list = end[0], end[1]
            frame = []
            for index, hit in enumerate(self.hits):
                if not taken[index] and hit[1] == hit_list and hit[0] <= time_end:
                    taken[index] = 1
                    frame.append((hit[2], hit[3], hit[4], hit[5]))
            result.append(sorted(frame))
        if not all(taken):
            raise ValueError('hits after the last frame end')
        return result


class Case:
    """One testbench run."""

    def __init__(self, name, width, height, binary):
        self.name, self.width, self.height, self.binary = name, width, height, binary
        self.directory = os.path.join(BUILD, 'cases', name)
        os.makedirs(self.directory, exist_ok=True)
        self.lines = []

    def path(self, name):
        return os.path.join(self.directory, name)

    def model(self, trees):
        with open(self.path('model.hex'), 'w') as out:
            out.write(reference.model_hex(trees))
        self.lines.append('model ' + self.path('model.hex'))

    def load(self, slot, pyramid):
        name = self.path('slot%d.bin' % slot)
        slot_image(pyramid, self.width, self.height).tofile(name)
        self.lines.append('load %d %s' % (slot, name))

    def frame(self, slot, number, trees, threshold, deadline=30000, complete=True, rows=True):
        self.lines.append('start %d %d %d %d 0 %d' % (slot, number, trees, threshold & ((1 << 27) - 1),
                                                      number & 255))
        if rows:
            for level, geometry in enumerate(reference.levels(self.width, self.height)):
                self.lines.append('rows %d %d %d' % (slot, level, geometry[1]))
        if complete:
            self.lines.append('mark complete%d' % number)
            self.lines.append('complete %d 0 %d' % (slot, deadline))

    def run(self):
        self.lines.append('end')
        with open(self.path('script.txt'), 'w') as out:
            out.write('\n'.join(self.lines) + '\n')
        started = time.time()
        result = subprocess.run([self.binary, self.path('script.txt'), self.path('log.txt')] + RUN_OPTIONS,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError('testbench failed: ' + (result.stdout + result.stderr).strip()[-500:])
        self.seconds = time.time() - started
        return Log(self.path('log.txt'))


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def compare_hits(actual, expected, what):
    check(actual == expected, '%s: %d hits, expected %d, first difference %s' % (
        what, len(actual), len(expected),
        next(((a, e) for a, e in zip(actual, expected) if a != e), None)))


def strip_words(table, level, strip):
    """Return the first and end word of a strip's plane row."""
    width = min(32, table[level][0] - 22 * strip)
    return (22 * strip) >> 2, ((22 * strip + width - 1) >> 2) + 1


def fetches(log, width, height):
    """Join the pieces of each row fetch and name the strips that it covers."""
    bases = reference.plane_bases(width, height)
    table = reference.levels(width, height)
    starts = []
    for (level, channel), base in bases.items():
        for s in range(3):
            starts.append((s * reference.SLOT_WORDS + base, s, level, channel))
    starts.sort()
    keys = [start[0] for start in starts]
    joined = []
    for time_cycle, port, address, length, tag in log.commands:
        if joined and joined[-1][4] == tag and joined[-1][2] + joined[-1][3] == address:
            joined[-1][3] += length
        else:
            joined.append([time_cycle, port, address, length, tag])
    result = []
    for time_cycle, _, address, length, _ in joined:
        start, s, level, channel = starts[bisect.bisect_right(keys, address) - 1]
        row, first = divmod(address - start, table[level][0] // 4)
        last = first + length
        covered = None
        for a in range(table[level][4]):
            for b in range(a, min(table[level][4], a - a % 3 + 3)):
                if strip_words(table, level, a)[0] == first and strip_words(table, level, b)[1] == last:
                    covered = tuple(range(a, b + 1))
        check(covered is not None, 'level %d row %d fetched words %d to %d, which cover no strips of one group' % (
            level, row, first, last))
        result.append((time_cycle, s, level, channel, row, covered, length))
    return result


def check_commands(log, width, height):
    """Check that every row fetch covers exactly one strip or neighbouring strips of a group, and count words."""
    counts = {}
    for _, _, level, _, _, covered, length in fetches(log, width, height):
        counts.setdefault((level, covered), set()).add(length)
    return counts


def standard_pyramid(width, height, seed):
    return reference.random_pyramid(width, height, np.random.default_rng(seed))


def shaped_model(pyramid, width, height, count, shaped, mean, seed):
    rng = np.random.default_rng(seed)
    trees = reference.random_trees(count, rng)
    return reference.shape_rejects(pyramid, trees, shaped, width, height, mean, rng)


# Tests

def test_frames(binary, width, height):
    """Two evaluated frames with memory stalls and hit back-pressure are bit-exact."""
    pyramids = [standard_pyramid(width, height, 10), standard_pyramid(width, height, 11)]
    trees = shaped_model(pyramids[0], width, height, 64, 64, 12, 12)
    case = Case('frames', width, height, binary)
    case.lines += ['memory 40 25', 'hitstall 30']
    case.model(trees)
    case.load(0, pyramids[0])
    case.load(1, pyramids[1])
    case.frame(0, 5, 64, -3000)
    case.frame(1, 6, 64, -3000)
    case.lines += ['waitend 2', 'waitfree 2', 'waitidle']
    log = case.run()
    check(len(log.ends) == 2, 'expected two frame ends, got %d' % len(log.ends))
    check(sorted(f[1] for f in log.frees) == [0, 1], 'slot releases %s' % log.frees)
    frames = log.frame_hits()
    for index, (pyramid, end) in enumerate(zip(pyramids, log.ends)):
        expected, counts = evaluate(pyramid, trees, 64, -3000)
        check(end[2] == 5 + index and end[5] == 0 and end[6] == 1 and end[7] == 0,
              'frame end fields %s' % (end,))
        check(end[1] == index % 2, 'hit list %d for frame %d' % (end[1], index))
        compare_hits(frames[index], expected, 'frame %d' % index)
    print('  %d and %d hits, %.1f trees per window, %d core cycles' % (
        len(frames[0]), len(frames[1]), counts.mean(), log.cycles))
    return log


def test_unaligned(binary, width, height, log):
    """Odd strips fetch nine words per plane row and no request rounds to an aligned burst."""
    counts = check_commands(log, width, height)
    table = reference.levels(width, height)
    alone = {0: set(), 1: set()}
    grouped = {0: set(), 1: set()}
    for (level, covered), words in sorted(counts.items()):
        if not all(22 * strip + 32 <= table[level][0] for strip in covered):
            continue
        if len(covered) == 1:
            strip = covered[0]
            check(words == {9 if strip % 2 else 8}, 'level %d strip %d fetched %s words' % (level, strip, words))
            alone[strip % 2] |= words
        elif len(covered) == 3:
            group = covered[0] // 3
            check(words == {20 if group % 2 else 19}, 'level %d group %d fetched %s words' % (level, group, words))
            grouped[group % 2] |= words
    check(alone[0] or alone[1] or grouped[0] or grouped[1], 'no full strip or group was fetched')
    print('  %d requests checked, full strips alone fetch %s (even) and %s (odd) words, full groups %s and %s' % (
        len(log.commands), sorted(alone[0]), sorted(alone[1]), sorted(grouped[0]), sorted(grouped[1])))


def test_abort_stale(binary, width, height):
    """An abort with many reads in flight leaves no stale data for the next frame."""
    pyramid_a = standard_pyramid(width, height, 20)
    pyramid_b = standard_pyramid(width, height, 21)
    trees = shaped_model(pyramid_b, width, height, 512, 32, 8, 22)
    case = Case('abort_stale', width, height, binary)
    latency = 400
    case.lines += ['memory %d 0' % latency]
    case.model(trees)
    case.load(0, pyramid_a)
    case.load(1, pyramid_b)
    case.frame(0, 1, 512, 0)
    case.lines += ['wait 12000', 'mark abort', 'abort 0', 'scramble 0', 'waitend 1']
    case.frame(1, 2, 32, -2000)
    case.lines += ['waitend 2', 'waitidle']
    log = case.run()
    check(len(log.ends) == 2, 'expected two frame ends')
    aborted, complete = log.ends
    check(aborted[7] == 1 and aborted[5] > 0, 'aborted frame end %s' % (aborted,))
    abort_time = log.marks['abort']
    window = latency * 10 // 8 + 50
    in_flight = sum(c[3] for c in log.commands if abort_time - window <= c[0] <= abort_time)
    check(in_flight > 0, 'no reads were in flight at the abort')
    expected, _ = evaluate(pyramid_b, trees, 32, -2000)
    compare_hits(log.frame_hits()[1], expected, 'frame after abort')
    check(complete[5] == 0 and complete[7] == 0, 'complete frame end %s' % (complete,))
    released = min(f[0] for f in log.frees if f[1] == 0)
    last_read = max(c[0] for c in log.commands if c[2] < reference.SLOT_WORDS)
    returned = last_read + latency * CYCLES_PER_MICROSECOND // 100
    check(released > returned, 'slot 0 released at cycle %d, before its last read returned at %d' % (
        released, returned))
    print('  %d words in flight at the abort, %d windows unfinished, slot released %d cycles after its last read '
          'returned, next frame %d hits exact' % (in_flight, aborted[5], released - returned, len(expected)))


def test_deadline(binary, width, height):
    """A frame cut by its deadline counts unfinished windows, and the next frame is bit-exact."""
    pyramid_a = standard_pyramid(width, height, 30)
    pyramid_b = standard_pyramid(width, height, 31)
    trees = shaped_model(pyramid_b, width, height, 1024, 24, 6, 32)
    case = Case('deadline', width, height, binary)
    case.lines += ['memory 30 10']
    case.model(trees)
    case.load(0, pyramid_a)
    case.load(2, pyramid_b)
    deadline = 150
    case.frame(0, 7, 1024, 0, deadline=deadline)
    case.lines += ['waitend 1']
    case.frame(2, 8, 24, -1000)
    case.lines += ['waitend 2', 'waitidle']
    log = case.run()
    cut, complete = log.ends
    total = sum(g[2] * g[3] for g in reference.levels(width, height))
    check(cut[5] > 0 and cut[7] == 0 and cut[6] == 1, 'deadline frame end %s' % (cut,))
    check(log.ends[0][0] - min(c[0] for c in log.commands) < deadline * CYCLES_PER_MICROSECOND + 2000,
          'deadline frame ended late')
    check(cut[5] < total, 'no window finished before the deadline')
    full, _ = evaluate(pyramid_a, trees, 1024, 0)
    check(set(log.frame_hits()[0]) <= set(full), 'deadline frame has a hit the reference lacks')
    expected, _ = evaluate(pyramid_b, trees, 24, -1000)
    compare_hits(log.frame_hits()[1], expected, 'frame after deadline')
    check(complete[5] == 0, 'unfinished windows in the complete frame')
    print('  %d of %d windows unfinished at the deadline, next frame %d hits exact' % (
        cut[5], total, len(expected)))


def test_deadline_cut(binary, width, height):
    """A cut after FRAME_COMPLETE brings the deadline forward, and a cut for an ended frame changes nothing."""
    pyramid_a = standard_pyramid(width, height, 33)
    pyramid_b = standard_pyramid(width, height, 34)
    trees = shaped_model(pyramid_b, width, height, 1024, 24, 6, 35)
    case = Case('deadline_cut', width, height, binary)
    case.lines += ['memory 30 10']
    case.model(trees)
    case.load(0, pyramid_a)
    case.load(2, pyramid_b)
    deadline, cut = 400, 250
    case.frame(0, 7, 1024, 0, deadline=deadline)
    case.lines += ['wait 5000', 'cut 0 %d' % cut, 'waitend 1', 'cut 0 100']
    case.frame(2, 8, 24, -1000, deadline=65535)
    case.lines += ['waitend 2', 'waitidle']
    log = case.run()
    first, second = log.ends
    ended = first[0] - log.marks['complete7']
    due = (deadline - cut) * CYCLES_PER_MICROSECOND
    check(first[5] > 0 and first[6] == 1 and first[7] == 0, 'cut frame end %s' % (first,))
    check(due <= ended < due + 2000, 'cut frame ended %d cycles after FRAME_COMPLETE, expected %d' % (ended, due))
    expected, _ = evaluate(pyramid_b, trees, 24, -1000)
    compare_hits(log.frame_hits()[1], expected, 'frame after the cut')
    check(second[5] == 0, 'unfinished windows in the frame after the cut')
    print('  frame ended %d cycles after FRAME_COMPLETE for a deadline of %d us cut by %d us, next frame %d hits exact'
          % (ended, deadline, cut, len(expected)))


def test_end_cycle(binary, width, height):
    """Frames ended at every cycle of a window's evaluation never count a window as both a hit and unfinished."""
    pyramid = standard_pyramid(width, height, 36)
    trees = reference.random_trees(24, np.random.default_rng(37))
    threshold = reference.NEVER_REJECT
    total = sum(g[2] * g[3] for g in reference.levels(width, height))
    expected, _ = evaluate(pyramid, trees, 24, threshold)
    check(len(expected) == total, 'the reference has %d hits of %d windows' % (len(expected), total))
    scores = {(level, column, row): score for score, level, column, row in expected}

    # End each frame a clk_sys cycle later than the one before, by its deadline, a cut or an abort, counting from
    # the frame's last ROWS message
    offsets = 80
    ways = []
    case = Case('end_cycle', width, height, binary)
    case.lines += ['memory 20 0']
    case.model(trees)
    for slot in range(3):
        case.load(slot, pyramid)
    for index in range(2 * offsets):
        slot, number, offset = index % 3, 100 + index, index % offsets
        way = 'abort' if index >= offsets else ('cut' if offset % 2 else 'deadline')
        ways.append(way)
        case.frame(slot, number, 24, threshold, complete=False)
        case.lines.append('wait %d' % (400 + offset))
        if way == 'deadline':
            case.lines.append('complete %d 0 138' % slot)
        elif way == 'cut':
            case.lines += ['complete %d 0 300' % slot, 'cut %d 162' % slot]
        else:
            case.lines += ['wait 13800', 'abort %d' % slot]
        case.lines += ['waitend %d' % (index + 1), 'waitfree %d' % (index + 1), 'waitidle']
    log = case.run()
    check(len(log.ends) == 2 * offsets, 'expected %d frame ends, got %d' % (2 * offsets, len(log.ends)))

    # Take each frame's hits from those logged since the end of the frame before
    failures = []
    position = 0
    for index, end in enumerate(log.ends):
        frame = []
        while position < len(log.hits) and log.hits[position][0] <= end[0]:
            frame.append(log.hits[position])
            position += 1
        unfinished = end[5]
        windows = {(h[3], h[4], h[5]) for h in frame}
        aborted = ways[index] == 'abort'
        check(end[6] == 1 and end[7] == int(aborted) and 0 < unfinished < total,
              'frame %d (%s) end %s' % (index, ways[index], end))
        check(all(h[1] == end[1] for h in frame), 'frame %d has hits on the other list' % index)
        check(len(windows) == len(frame), 'frame %d has a window with two hits' % index)
        check(all(scores.get((h[3], h[4], h[5])) == h[2] for h in frame),
              'frame %d has a hit that the reference lacks' % index)
        if len(frame) + unfinished != total:
            failures.append('%s %d: %d hits + %d unfinished' % (ways[index], index, len(frame), unfinished))
    check(position == len(log.hits), 'hits after the last frame end')
    check(not failures, '%d of %d frames do not add up to %d windows (%s)' % (
        len(failures), len(log.ends), total, ', '.join(failures[:6])))
    print('  %d frames ended by deadline, cut or abort at %d clk_sys offsets, every hit and unfinished window '
          'adds up to %d' % (len(log.ends), offsets, total))


def test_split(binary, width, height):
    """Idle engines split a heavy strip and the frame stays bit-exact."""
    rng = np.random.default_rng(40)
    pyramid = standard_pyramid(width, height, 41)
    table = reference.levels(width, height)
    windows_x, windows_y = table[0][2], table[0][3]
    selected = [j * windows_x + i for j in range(windows_y) for i in range(11, min(22, windows_x))]
    trees = reference.random_trees(256, rng)
    pyramid, trees = reference.mark_windows(pyramid, trees, width, height, selected, 256)
    case = Case('split', width, height, binary)
    case.lines += ['memory 20 0']
    case.model(trees)
    case.load(1, pyramid)
    case.frame(1, 3, 256, 0)
    case.lines += ['waitend 1', 'waitidle']
    log = case.run()
    expected, counts = evaluate(pyramid, trees, 256, 0)
    compare_hits(log.frame_hits()[0], expected, 'split frame')
    check(log.ends[0][5] == 0, 'unfinished windows')
    rows = [row for _, slot, level, channel, row, covered, _ in fetches(log, width, height)
            if slot == 1 and level == 0 and channel == 0 and 1 in covered]
    starts = sorted({rows[0]} | {r for a, r in zip(rows, rows[1:]) if r < a})
    check(any(s > 0 for s in starts), 'strip 1 was never split (row starts %s)' % starts)
    print('  strip 1 loaded from rows %s, %d hits exact, %d core cycles' % (starts, len(expected), log.cycles))


def test_drop(binary, width, height):
    """A dropped frame ends without evaluation and the next frame is bit-exact."""
    pyramid = standard_pyramid(width, height, 50)
    trees = shaped_model(pyramid, width, height, 48, 48, 10, 51)
    case = Case('drop', width, height, binary)
    case.lines += ['memory 25 20']
    case.model(trees)
    case.load(0, pyramid)
    case.load(1, pyramid)
    case.frame(0, 9, 48, -2000, complete=False)
    case.lines += ['wait 2000', 'drop 0 9 2', 'waitend 1']
    case.frame(1, 10, 48, -2000)
    case.lines += ['waitend 2', 'waitfree 2', 'waitidle']
    log = case.run()
    dropped, complete = log.ends
    check(dropped[6] == 0 and dropped[8] == 2 and dropped[2] == 9, 'dropped frame end %s' % (dropped,))
    check(sorted(f[1] for f in log.frees) == [0, 1], 'slot releases %s' % log.frees)
    expected, _ = evaluate(pyramid, trees, 48, -2000)
    compare_hits(log.frame_hits()[1], expected, 'frame after drop')
    print('  dropped frame ended with reason %d, next frame %d hits exact' % (dropped[8], len(expected)))


def test_drop_without_slot(binary, width, height):
    """A frame dropped before it had a slot publishes its header in frame order, and LONG follows each frame."""
    pyramid = standard_pyramid(width, height, 55)
    trees = shaped_model(pyramid, width, height, 16, 16, 10, 56)
    case = Case('drop_without_slot', width, height, binary)
    case.model(trees)
    case.load(0, pyramid)
    case.load(1, pyramid)
    case.frame(0, 20, 16, -2000, complete=False)
    start = [index for index, line in enumerate(case.lines) if line.startswith('start')][-1]
    case.lines[start] += ' 1'
    case.lines += ['mark complete20', 'complete 0 1', 'drop 3 21 1 44 1']
    case.frame(1, 22, 16, -2000)
    case.lines += ['waitend 3', 'waitfree 2', 'waitidle']
    log = case.run()
    numbers = [end[2] for end in log.ends]
    check(numbers == [20, 21, 22], 'frames ended in the order %s' % numbers)
    first, dropped, last = log.ends
    check(first[6] == 1 and first[9] == 1, 'frame 20 end %s, expected valid with LONG' % (first,))
    check(dropped[6] == 0 and dropped[8] == 1 and dropped[3] == 44 and dropped[9] == 1 and dropped[5] == 0,
          'unslotted drop end %s, expected reason 1, set 44, LONG and nothing unfinished' % (dropped,))
    check(last[9] == 0 and dropped[1] != first[1], 'frame 22 end %s, drop on hit list %d' % (last, dropped[1]))
    check(sorted(f[1] for f in log.frees) == [0, 1], 'slot releases %s' % log.frees)
    expected, _ = evaluate(pyramid, trees, 16, -2000)
    compare_hits(log.frame_hits()[0], expected, 'frame before the drop')
    compare_hits(log.frame_hits()[2], expected, 'frame after the drop')
    print('  drop without a slot published between frames 20 and 22, %d hits exact in each' % len(expected))


def test_drop_burst(binary, width, height):
    """Drops one line apart behind a long frame free their slots at once and publish their headers in frame order."""
    # Make the one-row level of frame 40 run every tree, so that its last strip holds an engine long after the
    # other strips, and the idle engines would take the next frame if nothing held it
    table = reference.levels(width, height)
    level = max(index for index, geometry in enumerate(table) if geometry[2])
    first = sum(g[2] * g[3] for g in table[:level])
    pyramids = [standard_pyramid(width, height, 57), standard_pyramid(width, height, 58)]
    pyramids[0], trees = reference.mark_windows(pyramids[0], reference.random_trees(2048, np.random.default_rng(59)),
                                                width, height, range(first, first + table[level][2] * table[level][3]),
                                                2048)
    line = 1400
    bound = 5 * CYCLES_PER_MICROSECOND
    case = Case('drop_burst', width, height, binary)
    case.lines += ['memory 30 10']
    case.model(trees)
    case.load(0, pyramids[0])
    case.load(1, pyramids[1])
    case.load(2, pyramids[1])

    # Keep frame 40 in evaluation past the burst, ended by its deadline
    case.frame(0, 40, 2048, 0, deadline=1500)
    case.lines.append('wait 2000')

    # Drop ten frames one line apart, seven with a slot and three still waiting for one
    drops = []
    reused = 0
    slots = [1, 2, 3, 1, 2, 3, 1, 2, 1, 3]
    for index, slot in enumerate(slots):
        number, reason, long_flag = 41 + index, 1 + index % 3, index % 2
        if slot == 3:
            drops.append((number, slot, reason, 200 + index, 0, long_flag))
            case.lines += ['wait %d' % line, 'mark drop%d' % number,
                           'drop 3 %d %d %d %d' % (number, reason, 200 + index, long_flag)]
            continue
        if index >= 2:
            reused += 1
            case.lines.append('waitfree %d' % reused)
        threshold = -100 * (index + 1)
        drops.append((number, slot, reason, number & 255, threshold, long_flag))
        case.lines += ['start %d %d 16 %d 0 %d %d' % (slot, number, threshold & ((1 << 27) - 1), number & 255,
                                                        long_flag),
                       'wait %d' % line, 'mark drop%d' % number, 'drop %d %d %d' % (slot, number, reason)]
    case.lines.append('waitfree %d' % (reused + 2))

    # Capture the next frame into a drained slot while frame 40 is still evaluated
    case.lines.append('mark good')
    case.frame(1, 51, 16, -2000)
    case.lines += ['waitend 12', 'waitfree 9', 'waitidle']

    # Queue three more drops behind a long frame and reset the core before they publish
    case.frame(0, 60, 2048, 0, deadline=1500)
    case.lines.append('wait 2000')
    for number, slot in ((61, 2), (62, 3), (63, 1)):
        if slot == 3:
            case.lines += ['wait %d' % line, 'drop 3 %d 2 %d 1' % (number, number)]
        else:
            case.lines += ['start %d %d 16 0 0 %d' % (slot, number, number), 'wait %d' % line,
                           'drop %d %d 2' % (slot, number)]
    case.lines += ['wait %d' % line, 'reset 20']
    case.frame(2, 64, 16, -2000)
    case.lines += ['waitend 13', 'waitidle']
    log = case.run()

    # Check the slot releases against the drops
    delays = {}
    for number, slot, _, _, _, _ in drops:
        if slot != 3:
            dropped = log.marks['drop%d' % number]
            released = [f[0] for f in log.frees if f[1] == slot and f[0] >= dropped]
            delays[number] = released[0] - dropped if released else None
    late = ['%d after %s cycles' % (n, d) for n, d in delays.items() if d is None or d > bound]
    check(not late, 'slots of dropped frames released later than %d cycles after the drop: %s' % (
        bound, ', '.join(late)))

    # Check the headers in frame order with the fields of their messages
    numbers = [end[2] for end in log.ends]
    check(numbers == list(range(40, 52)) + [64], 'frames ended in the order %s' % numbers)
    first = log.ends[0]
    check(first[6] == 1 and first[0] > log.marks['drop50'], 'frame 40 end %s, expected after the last drop' % (first,))
    for end, (number, slot, reason, set_number, threshold, long_flag) in zip(log.ends[1:11], drops):
        check(end[3:] == (set_number, threshold, 0, 0, 0, reason, long_flag),
              'drop %d end %s, expected set %d, threshold %d, reason %d, LONG %d' % (
                  number, end, set_number, threshold, reason, long_flag))
        check(end[1] != first[1], 'drop %d on the list of frame 40' % number)
    good, after_reset = log.ends[11], log.ends[12]
    check(good[6] == 1 and good[5] == 0, 'frame 51 end %s' % (good,))
    check(after_reset[6] == 1 and after_reset[5] == 0 and after_reset[0] > log.marks['released'],
          'frame 64 end %s' % (after_reset,))

    # Check the evaluated frames against the model
    full, _ = evaluate(pyramids[0], trees, 2048, 0)
    before = copy.copy(log)
    before.hits = [h for h in log.hits if h[0] <= good[0]]
    before.ends = log.ends[:12]
    frames = before.frame_hits()
    check(set(frames[0]) <= set(full), 'frame 40 has a hit the reference lacks')
    expected, _ = evaluate(pyramids[1], trees, 16, -2000)
    compare_hits(frames[11], expected, 'frame 51')
    compare_hits(sorted((h[2], h[3], h[4], h[5]) for h in log.hits if h[0] > log.marks['released']), expected,
                 'frame 64 after the reset')
    print('  %d drops, every slot released within %d cycles of its drop, headers in frame order, frames 51 and 64 '
          '%d hits exact, the queued drops gone with the reset' % (len(drops), max(delays.values()), len(expected)))


def test_drop_flood(binary, width, height):
    """Forty drops behind a long frame keep every message taken, and only the first 16 headers are published."""
    # Make levels 4 and 5 of frame 40 run every tree, so that it is evaluated long after the last drop
    table = reference.levels(width, height)
    first = sum(g[2] * g[3] for g in table[:4])
    last = sum(g[2] * g[3] for g in table[:6])
    pyramids = [standard_pyramid(width, height, 63), standard_pyramid(width, height, 64)]
    pyramids[0], trees = reference.mark_windows(pyramids[0], reference.random_trees(2048, np.random.default_rng(65)),
                                                width, height, range(first, last), 2048)
    line = 1400
    headers = 16

    # Allow every message and every release of a dropped slot 8 us, in cycles of the 100 MHz message port and of
    # the core
    wait_bound = 800
    bound = 8 * CYCLES_PER_MICROSECOND
    case = Case('drop_flood', width, height, binary)

    # Stop a core that hangs long before the default limit, since the run ends near 390,000 core cycles
    case.lines += ['memory 30 10', 'limit 1000000']
    case.model(trees)
    case.load(0, pyramids[0])
    case.load(1, pyramids[1])
    case.load(2, pyramids[1])

    # Keep frame 40 in evaluation with a deadline far past the burst
    case.frame(0, 40, 2048, 0, deadline=3000)
    case.lines.append('wait 2000')

    # Drop 40 frames one line apart, in slots 1 and 2 or without a slot. The script does not wait for a slot's
    # release before it reuses the slot, so that a core that stops taking messages fills its message FIFO. The
    # release check below shows that every slot was free again long before its next start.
    slots = [int(s) for s in np.random.default_rng(66).choice([1, 2, 3], size=40)]
    check(slots.count(3) and slots.count(1) and slots.count(2), 'slot mix %s lacks a kind' % slots)
    drops = []
    slotted = 0
    last_use = {1: None, 2: None}
    for index, slot in enumerate(slots):
        number, reason, long_flag = 41 + index, 1 + index % 3, index % 2
        if slot == 3:
            drops.append((number, slot, reason, 100 + index, 0, long_flag))
            case.lines += ['wait %d' % line, 'mark drop%d' % number,
                           'drop 3 %d %d %d %d' % (number, reason, 100 + index, long_flag)]
            continue
        last_use[slot] = slotted
        slotted += 1
        threshold = -10 * (index + 1)
        drops.append((number, slot, reason, number & 255, threshold, long_flag))
        case.lines += ['start %d %d 16 %d 0 %d %d' % (slot, number, threshold & ((1 << 27) - 1), number & 255,
                                                        long_flag),
                       'wait %d' % line, 'mark drop%d' % number, 'drop %d %d %d' % (slot, number, reason)]

    # Capture a good frame into the slot freed longest ago while frame 40 is still evaluated
    good_slot = min((1, 2), key=lambda s: -1 if last_use[s] is None else last_use[s])
    case.lines += ['wait %d' % line, 'mark good']
    case.frame(good_slot, 81, 16, -2000)
    case.lines += ['waitend %d' % (headers + 2), 'waitfree %d' % (slotted + 2), 'waitidle']
    log = case.run()
    print('  %d drops, %d with a slot, frame 81 in slot %d' % (len(drops), slotted, good_slot))

    # Check that the core took every message within the bound
    sent = sum(1 for text in case.lines if text.split()[0] in ('start', 'rows', 'complete', 'drop', 'cut', 'abort'))
    check(len(log.takes) == sent, '%d messages taken of %d sent' % (len(log.takes), sent))
    longest = max(log.takes, key=lambda t: t[3])
    late = [t for t in log.takes if t[3] > wait_bound]
    check(not late, '%d messages waited longer than %d clk_sys cycles, the first taken at cycle %d, the longest a '
          'message of kind %d for slot %d that waited %d' % (len(late), wait_bound, late[0][0] if late else 0,
                                                             longest[1], longest[2], longest[3]))

    # Check that every slot came back, each dropped one within the bound
    starts = {slot: slots.count(slot) for slot in (1, 2)}
    starts[0] = 1
    starts[good_slot] += 1
    freed = {slot: sum(1 for f in log.frees if f[1] == slot) for slot in (0, 1, 2)}
    check(freed == starts, 'slot releases per slot %s, expected %s' % (freed, starts))
    delays = {}
    for number, slot, _, _, _, _ in drops:
        if slot != 3:
            dropped = log.marks['drop%d' % number]
            released = [f[0] for f in log.frees if f[1] == slot and f[0] >= dropped]
            delays[number] = released[0] - dropped if released else None
    late = ['%d after %s cycles' % (n, d) for n, d in delays.items() if d is None or d > bound]
    check(not late, 'slots of dropped frames released later than %d cycles after the drop: %s' % (
        bound, ', '.join(late)))

    # Check that frame 40's end is followed by exactly the first 16 headers, then frame 81
    numbers = [end[2] for end in log.ends]
    check(numbers == [40] + list(range(41, 41 + headers)) + [81], 'frames ended in the order %s' % numbers)
    first = log.ends[0]
    check(first[6] == 1 and first[5] == 0 and first[0] > log.marks['good'],
          'frame 40 end %s, expected complete after the good frame was sent' % (first,))
    for end, (number, slot, reason, set_number, threshold, long_flag) in zip(log.ends[1:1 + headers], drops):
        check(end[3:] == (set_number, threshold, 0, 0, 0, reason, long_flag),
              'drop %d end %s, expected set %d, threshold %d, reason %d, LONG %d' % (
                  number, end, set_number, threshold, reason, long_flag))
        check(end[1] != first[1], 'drop %d on the list of frame 40' % number)
    good = log.ends[-1]
    check(good[6] == 1 and good[5] == 0, 'frame 81 end %s' % (good,))

    # Check both evaluated frames against the model
    frames = log.frame_hits()
    full, _ = evaluate(pyramids[0], trees, 2048, 0)
    compare_hits(frames[0], full, 'frame 40')
    expected, _ = evaluate(pyramids[1], trees, 16, -2000)
    compare_hits(frames[-1], expected, 'frame 81')
    print('  %d messages taken, longest wait %d clk_sys cycles, slots released within %d cycles of their drop, '
          'headers of frames 41 to %d published, frames 40 and 81 %d and %d hits exact' % (
              len(log.takes), longest[3], max(delays.values()), 40 + headers, len(full),
              len(expected)))


def test_empty_model(binary, width, height):
    """A tree count of 0 makes every window a hit with score 0."""
    pyramid = standard_pyramid(width, height, 60)
    trees = reference.random_trees(4, np.random.default_rng(61))
    case = Case('empty_model', width, height, binary)
    case.lines += ['memory 10 0', 'hitstall 50']
    case.model(trees)
    case.load(2, pyramid)
    case.frame(2, 11, 0, 0)
    case.lines += ['waitend 1', 'waitidle']
    log = case.run()
    expected, _ = evaluate(pyramid, trees, 0, 0)
    compare_hits(log.frame_hits()[0], expected, 'empty model')
    print('  %d windows, all hits' % len(expected))


def test_progressive(binary, width, height):
    """Rows become readable a few at a time while the next frame waits, and both frames are bit-exact."""
    pyramids = [standard_pyramid(width, height, 90), standard_pyramid(width, height, 91)]
    trees = shaped_model(pyramids[0], width, height, 40, 40, 8, 92)
    table = reference.levels(width, height)
    case = Case('progressive', width, height, binary)
    case.lines += ['memory 30 20']
    case.model(trees)
    case.load(0, pyramids[0])
    case.load(2, pyramids[1])
    for slot, number in ((0, 20), (2, 21)):
        case.frame(slot, number, 40, -2500, complete=False, rows=False)
        for step in range(1, 9):
            for level, geometry in enumerate(table):
                case.lines.append('rows %d %d %d' % (slot, level, geometry[1] * step // 8))
            case.lines.append('wait 1500')
        case.lines += ['mark complete%d' % number, 'complete %d 0' % slot]
    case.lines += ['waitend 2', 'waitfree 2', 'waitidle']
    log = case.run()
    check(len(log.ends) == 2, 'expected two frame ends')
    frames = log.frame_hits()
    for index, pyramid in enumerate(pyramids):
        expected, _ = evaluate(pyramid, trees, 40, -2500)
        compare_hits(frames[index], expected, 'frame %d' % index)
        check(log.ends[index][5] == 0, 'unfinished windows in frame %d' % index)
    first_request = min(c[0] for c in log.commands)
    check(first_request < log.marks['complete20'], 'no strip started before its frame completed')
    print('  first request at cycle %d, frame complete at %d, %d and %d hits exact' % (
        first_request, log.marks['complete20'], len(frames[0]), len(frames[1])))


def test_core_reset(binary, width, height):
    """A core reset in mid-frame keeps the model, and a frame offered in the first cycle after it is bit-exact."""
    pyramids = [standard_pyramid(width, height, 95), standard_pyramid(width, height, 96)]
    trees = shaped_model(pyramids[1], width, height, 256, 32, 8, 97)
    case = Case('core_reset', width, height, binary)
    case.lines += ['memory 60 10']
    case.model(trees)
    case.load(0, pyramids[0])
    case.load(1, pyramids[1])
    case.frame(0, 30, 256, 0)
    case.lines += ['wait 9000', 'reset 20']
    case.frame(1, 31, 32, -1500)
    case.lines += ['waitend 1', 'waitfree 1', 'waitidle']
    log = case.run()
    check(len(log.ends) == 1 and log.ends[0][2] == 31, 'frame ends after the reset %s' % (log.ends,))
    after = [h for h in log.hits if h[0] > log.marks['released']]
    expected, _ = evaluate(pyramids[1], trees, 32, -1500)
    compare_hits(sorted((h[2], h[3], h[4], h[5]) for h in after), expected, 'frame after reset')
    check(log.ends[0][5] == 0, 'unfinished windows after the reset')
    print('  reset at cycle %d, released at %d, next frame %d hits exact' % (
        log.marks['reset'], log.marks['released'], len(expected)))


def test_group_fetch(binary, width, height):
    """Engines that start a group together share one fetch per plane row, and the frame is bit-exact."""
    pyramid = standard_pyramid(width, height, 100)
    trees = shaped_model(pyramid, width, height, 32, 32, 10, 101)
    case = Case('group_fetch', width, height, binary)
    case.lines += ['memory 20 0']
    case.model(trees)
    case.load(2, pyramid)
    case.frame(2, 13, 32, -3000)
    case.lines += ['waitend 1', 'waitidle']
    log = case.run()
    expected, _ = evaluate(pyramid, trees, 32, -3000)
    compare_hits(log.frame_hits()[0], expected, 'group fetch frame')
    check(log.ends[0][5] == 0, 'unfinished windows')
    table = reference.levels(width, height)
    rows = {}
    served = total = 0
    for _, slot, level, channel, row, covered, length in fetches(log, width, height):
        total += len(covered)
        if len(covered) == 3:
            served += 3
            if all(22 * strip + 32 <= table[level][0] for strip in covered):
                check(length == (20 if covered[0] // 3 % 2 else 19), 'full group fetch of %d words' % length)
                rows.setdefault((level, covered, row), set()).add(channel)
    full = [key for key, channels in rows.items() if len(channels) == reference.CHANNELS]
    check(full, 'no plane row of a full group was fetched once for all three strips in every channel')
    words = sum(c[3] for c in log.commands)
    print('  %d plane rows of full groups fetched once in all ten channels, %.0f%% of strip rows served by '
          'group fetches, %d words read for %d cell bytes, %d hits exact' % (
              len(full), 100.0 * served / total, words,
              sum(g[0] * g[1] for g in table) * reference.CHANNELS, len(expected)))


def test_throughput(binary, width, height):
    """Every window runs every tree, so the engines issue at full rate."""
    pyramid = standard_pyramid(width, height, 70)
    trees = reference.random_trees(512, np.random.default_rng(71))
    case = Case('throughput', width, height, binary)
    case.lines += ['memory 20 0']
    case.model(trees)
    case.load(0, pyramid)
    case.frame(0, 12, 512, 0)
    case.lines += ['waitend 1', 'waitidle']
    log = case.run()
    expected, counts = evaluate(pyramid, trees, 512, 0)
    compare_hits(log.frame_hits()[0], expected, 'full issue frame')
    cycles = log.ends[0][0] - log.marks['complete12']
    per_tree = ENGINES * cycles / counts.sum()
    check(per_tree < 4.4, '%.2f engine cycles per window-tree' % per_tree)
    print('  %d window-trees in %d cycles on %d engines, %.3f engine cycles per window-tree' % (
        counts.sum(), cycles, ENGINES, per_tree))


def performance(binary, width, height, memory):
    """Measure whole frames under the three tree distributions."""
    budget = 30000 * CYCLES_PER_MICROSECOND
    table = reference.levels(width, height)
    results = []
    for name in ('uniform', 'skewed', 'concentrated'):
        rng = np.random.default_rng(80)
        pyramid = standard_pyramid(width, height, 81)
        trees = reference.random_trees(2048, rng)
        total = sum(g[2] * g[3] for g in table)
        if name == 'uniform':
            trees = reference.shape_rejects(pyramid, trees, 2048, width, height, 32, rng)
        elif name == 'skewed':
            selected = sorted(rng.choice(total, size=int(round(0.015 * total)), replace=False))
            pyramid, trees = reference.mark_windows(pyramid, trees, width, height, selected, 2048)
        else:
            windows_x = table[0][2]
            strip = min(7, table[0][4] - 1)
            columns = list(range(11 * strip, min(11 * strip + 11, windows_x)))
            selected = [j * windows_x + i for j in range(table[0][3]) for i in columns][:785]
            pyramid, trees = reference.mark_windows(pyramid, trees, width, height, selected, 2048)
        print('  %s: evaluating the reference' % name, flush=True)
        expected, counts = evaluate(pyramid, trees, 2048, 0)
        case = Case('performance_%s_%s' % (name, memory.replace(' ', '_')), width, height, binary)
        case.lines += ['memory ' + memory, 'limit 20000000']
        case.model(trees)
        case.load(0, pyramid)
        case.frame(0, 1, 2048, 0)
        case.lines += ['waitend 1', 'waitidle']
        log = case.run()
        end = log.ends[0]
        cycles = end[0] - log.marks['complete1']
        exact = log.frame_hits()[0] == expected
        words = sum(c[3] for c in log.commands)
        results.append((name, counts.mean(), cycles, end[5], exact, words))
        print('  %s: %.2f trees per window, %d cycles from complete to end (%.1f%% of %d), '
              '%d unfinished, hits %s, %d words read, %.0f s' % (
                  name, counts.mean(), cycles, 100.0 * cycles / budget, budget, end[5],
                  'exact' if exact else 'DIFFERENT', words, case.seconds), flush=True)
    return results


def main():
    global ENGINES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--width', type=int, default=160)
    parser.add_argument('--height', type=int, default=120)
    parser.add_argument('--performance', action='store_true', help='measure whole frames instead of testing')
    parser.add_argument('--memory', default='20 0', help='latency in clk_sys cycles and percent of cycles with no word')
    parser.add_argument('--engines', type=int, default=ENGINES, help='engines per core')
    parser.add_argument('--random-init', type=int, metavar='SEED',
                        help='start every register and memory at a random value drawn from SEED')
    parser.add_argument('tests', nargs='*')
    arguments = parser.parse_args()
    width, height = arguments.width, arguments.height
    ENGINES = arguments.engines
    if arguments.random_init is not None:
        RUN_OPTIONS.extend(['+verilator+rand+reset+2', '+verilator+seed+%d' % arguments.random_init])
        print('registers and memories start at random values, seed %d' % arguments.random_init)
    binary = build(width, height)
    if arguments.performance:
        results = performance(binary, width, height, arguments.memory)
        failed = [r for r in results if r[3] != 0 or not r[4] or r[2] > 30000 * CYCLES_PER_MICROSECOND]
        print('%d frames within the deadline and exact, %d not' % (len(results) - len(failed), len(failed)))
        return 1 if failed else 0
    tests = [('frames', test_frames), ('unaligned', None), ('abort_stale', test_abort_stale),
             ('deadline', test_deadline), ('deadline_cut', test_deadline_cut), ('end_cycle', test_end_cycle),
             ('split', test_split), ('drop', test_drop),
             ('drop_without_slot', test_drop_without_slot), ('drop_burst', test_drop_burst),
             ('drop_flood', test_drop_flood),
             ('empty_model', test_empty_model), ('progressive', test_progressive),
             ('core_reset', test_core_reset), ('group_fetch', test_group_fetch),
             ('throughput', test_throughput)]
    passed = failed = 0
    frames_log = None
    for name, function in tests:
        if arguments.tests and name not in arguments.tests:
            continue
        print('running %s' % name, flush=True)
        try:
            if name == 'frames':
                frames_log = test_frames(binary, width, height)
            elif name == 'unaligned':
                if frames_log is None:
                    frames_log = test_frames(binary, width, height)
                test_unaligned(binary, width, height, frames_log)
            else:
                function(binary, width, height)
            print('PASS %s' % name, flush=True)
            passed += 1
        except Exception as error:
            print('FAIL %s: %s' % (name, error), flush=True)
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or passed == 0 else 0


if __name__ == '__main__':
    sys.exit(main())
