#!/usr/bin/env python3
# Records testbench cases

import argparse
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import records  # noqa: E402
from model.pyramid import LEVELS, window_span  # noqa: E402

WIDTH, HEIGHT = 640, 480


def windows(level):
    ratio = LEVELS[level][3]
    columns = window_span(WIDTH // 2 * ratio.numerator // ratio.denominator, 12)
    rows = window_span(HEIGHT // 2 * ratio.numerator // ratio.denominator, 24)
    return columns, rows


def random_hits(rng, count, score_low, score_high):
    seen = set()
    hits = []
    while len(hits) < count:
        level = rng.randrange(11)
        columns, rows = windows(level)
        i, j = rng.randrange(columns), rng.randrange(rows)
        if (level, i, j) in seen:
            continue
        seen.add((level, i, j))
        hits.append((rng.randint(score_low, score_high), level, i, j))
    return hits


def unread_after(entries, depth=6, sets=3):
    # Replay the window's queue for sets that nobody reads: a full queue loses its oldest set without records,
    # and a set with records that leaves no record set to write loses the oldest unread set with records
    queue = []
    for frame, has_records in entries:
        if len(queue) == depth:
            queue.pop(next(index for index, (_, flag) in enumerate(queue) if not flag))
        queue.append((frame, has_records))
        if has_records and sum(flag for _, flag in queue) == sets:
            queue.pop(next(index for index, (_, flag) in enumerate(queue) if flag))
    return {frame for frame, _ in queue}


def spread_hits(rng, step_i, step_j):
    columns, rows = windows(0)
    hits = [(rng.randint(-1000, 1000), 0, i, j) for i in range(0, columns, step_i) for j in range(0, rows, step_j)]
    rng.shuffle(hits)
    return hits


class Cases:
    def __init__(self):
        self.commands = []
        self.expected = []
        self.published = []
        self.frame = 0

    def frame_end(self, hits, drop=0, aborted=False, long_lines=False, unfinished=0, config=0, wait=True,
                  send=True):
        frame_list = self.frame & 1
        if send:
            self.commands.extend(self.hit_lines(hits, frame_list))
        self.commands.append(f"E {frame_list} {self.frame:x} {config:x} {unfinished:x} {int(aborted)} {drop} {int(long_lines)}")
        if drop:
            header = {"frame_number": self.frame, "flags": (drop << records.DROP_SHIFT) | (records.LONG if long_lines else 0),
                      "record_count": 0, "config_number": config, "unfinished": 0, "hit_count": 0}
            kept = []
        else:
            header, kept = records.frame_records(hits, self.frame, config, unfinished, aborted, long_lines)
        image = records.memory_image(header, kept)
        words = struct.unpack("<260I", image)
        self.expected.append(f"X {self.frame:x} " + " ".join(f"{word:x}" for word in words))
        self.published.append((self.frame, len(kept) > 0))
        boxes = " ".join(f"{x0:x} {y0:x} {x1:x} {y1:x}" for x0, y0, x1, y1 in (record["box"] for record in kept))
        self.expected.append(f"B {self.frame:x} {int(drop == 0)} {len(kept)} {boxes}".rstrip())
        if wait:
            self.commands.append(f"P {self.frame:x}")
        self.frame += 1
        return frame_list

    def hit_lines(self, hits, frame_list):
        return [f"H {frame_list} {score & 0x7FFFFFF:x} {level} {i} {j}" for score, level, i, j in hits]

    def expect_lost(self, burst):
        kept = unread_after(burst)
        lost = [frame for frame, _ in burst if frame not in kept]
        for frame in lost:
            self.expected.append(f"L {frame:x}")
        return lost

    def unread_burst(self, rng, pattern, name):
        # Publish sets with records (R) and drop headers (D) while the host reads nothing, then read what is left
        self.commands.append("O 0")
        first = len(self.published)
        drops = 0
        for kind in pattern:
            if kind == "R":
                self.frame_end(random_hits(rng, 10, -1000, 1000), wait=False)
            else:
                self.frame_end([], drop=1 + drops % 3, wait=False)
                drops += 1
        burst = self.published[first:]
        lost = self.expect_lost(burst)
        self.commands.append(f"K {self.frame - 1:x}")
        self.commands.append("O 1")
        self.commands.append(f"P {self.frame - 1:x}")
        print(f"records cases: {name}, frames {burst[0][0]} to {burst[-1][0]} ({pattern}) left unread, "
              f"{' '.join(str(frame) for frame in lost) or 'none'} lost")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    cases = Cases()

    # Ordinary frames
    cases.frame_end(random_hits(rng, 12, -5000, 5000))
    cases.frame_end([])
    cases.frame_end(random_hits(rng, 1, 0, 0), config=7, unfinished=3)

    # More than 256 hits, in rising score order and with ties
    hits = random_hits(rng, 700, -40, 40)
    cases.frame_end(hits, long_lines=True)
    hits = sorted(random_hits(rng, 600, -(1 << 26), (1 << 26) - 1))
    cases.frame_end(hits)
    hits = [(17, level, i, j) for score, level, i, j in random_hits(rng, 400, 0, 0)]
    cases.frame_end(hits, aborted=True)

    # More than 64 records
    cases.frame_end(spread_hits(rng, 6, 12))
    cases.frame_end(spread_hits(rng, 5, 10)[:300])

    # Exactly 64 records, followed by suppressed hits alone and then by one more record
    anchors = [(2000 + n, 0, i, j) for n, (i, j) in enumerate((i, j) for i in range(0, 150, 7) for j in range(0, 100, 13))][:64]
    shadows = [(500 - n, 0, i + 1, j) for n, (score, level, i, j) in enumerate(anchors)]
    cases.frame_end(anchors + shadows)
    cases.frame_end(anchors + shadows + [(100, 0, 3, 100)])

    # Exactly 256 hits, then 257
    cases.frame_end(random_hits(rng, 256, -(1 << 20), 1 << 20))
    cases.frame_end(random_hits(rng, 257, -(1 << 20), 1 << 20))

    # Longest suppression: 64 records, each later candidate compared with all of them
    neighbours = [(500 - n, 0, i + di, j + dj) for n, (score, level, i, j) in enumerate(anchors)
                  for di, dj in ((1, 0), (0, 1), (1, 1))]
    fillers = random_hits(rng, 400, -5000, -1000)
    taken = {(level, i, j) for score, level, i, j in anchors + neighbours}
    fillers = [hit for hit in fillers if hit[1:] not in taken]
    hits = anchors + neighbours + fillers
    rng.shuffle(hits)
    cases.frame_end(hits)

    # Dropped frames, alone and behind a frame in suppression
    cases.frame_end([], drop=1)
    cases.frame_end([], drop=2, long_lines=True, unfinished=5, config=9)
    cases.frame_end(random_hits(rng, 256, -3, 3), wait=False)
    cases.frame_end([], drop=3)

    # Hits of the next frame during suppression
    first = random_hits(rng, 300, -100, 100)
    second = random_hits(rng, 300, -100, 100)
    cases.frame_end(first, wait=False)
    cases.commands.extend(cases.hit_lines(second, cases.frame & 1))
    cases.commands.append(f"P {cases.frame - 1:x}")
    cases.frame_end(second, send=False)

    # Core reset during suppression, then a frame from the first cycle after it
    lost = random_hits(rng, 600, -1000, 1000)
    cases.commands.extend(cases.hit_lines(lost, cases.frame & 1))
    cases.commands.append(f"E {cases.frame & 1} {cases.frame:x} 0 0 0 0 0")
    cases.commands.append("S 3000")
    cases.commands.append("R 20")
    cases.frame += 1
    cases.frame_end(random_hits(rng, 40, -1000, 1000))

    # Record set followed within microseconds by a drop header, read 50 us after READY
    cases.commands.append("D 50000")
    cases.frame_end(random_hits(rng, 20, -1000, 1000), wait=False)
    cases.frame_end([], drop=3)

    # Three aborted headers in a row, as a core reset announces them, then a normal set
    for _ in range(3):
        cases.frame_end([], aborted=True, unfinished=51841, wait=False)
    cases.frame_end(random_hits(rng, 30, -1000, 1000))
    cases.commands.append("D 0")

    # Record set followed within microseconds by seven drop headers, read 50 us after READY
    cases.commands.append("D 50000")
    first = len(cases.published)
    cases.frame_end(random_hits(rng, 20, -1000, 1000), wait=False)
    for _ in range(7):
        cases.frame_end([], drop=2, wait=False)
    lost = cases.expect_lost(cases.published[first:])
    cases.commands.append(f"P {cases.frame - 1:x}")
    cases.commands.append("D 0")
    print(f"records cases: record set of frame {cases.published[first][0]} and seven drop headers, "
          f"{' '.join(str(frame) for frame in lost)} lost")

    # Sets left unread beyond the queue and the record sets
    cases.unread_burst(rng, "RDDRRDDD", "records and drops")
    cases.unread_burst(rng, "RRDDDDDD", "two record sets and six drop headers")
    cases.unread_burst(rng, "DDDDDDDDRDDDDDDD", "a record set inside a burst of drop headers")
    cases.unread_burst(rng, "RRRRRRRR", "sets with records alone")
    for index in range(4):
        pattern = "".join(rng.choice("RDD") for _ in range(14))
        cases.unread_burst(rng, pattern, f"random burst {index}")

    # Random frames at random back-pressure
    for _ in range(6):
        count = rng.choice([0, 5, 64, 200, 257, 900])
        cases.frame_end(random_hits(rng, count, -rng.randint(1, 1 << 20), rng.randint(1, 1 << 20)),
                        config=rng.randrange(256), unfinished=rng.choice([0, 0, 9]))

    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "commands.txt").write_text("\n".join(cases.commands) + "\nQ\n")
    (directory / "expected.txt").write_text("\n".join(cases.expected) + "\n")
    print(f"records cases: {cases.frame} frames, {len(cases.commands)} commands")


if __name__ == "__main__":
    main()
