#!/usr/bin/env python3
# Extraction test frames

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model.channels import computed_cells  # noqa: E402


def pack565(red, green, blue):
    return ((red.astype(np.int64) << 11) | (green.astype(np.int64) << 5) | blue.astype(np.int64)).astype(np.uint16)


def random_frame(generator, width, height):
    return generator.integers(0, 65536, size=(height, width), dtype=np.int64).astype(np.uint16)


def gradient_frame(generator, width, height):
    x = np.arange(width)[None, :].repeat(height, 0)
    y = np.arange(height)[:, None].repeat(width, 1)
    return pack565((x * 31) // (width - 1), (y * 63) // (height - 1), ((x + y) * 31) // (width + height - 2))


def shapes_frame(generator, width, height):
    red = np.full((height, width), generator.integers(0, 32))
    green = np.full((height, width), generator.integers(0, 64))
    blue = np.full((height, width), generator.integers(0, 32))
    y, x = np.mgrid[0:height, 0:width]
    for _ in range(12):
        colour = (generator.integers(0, 32), generator.integers(0, 64), generator.integers(0, 32))
        cx, cy = generator.integers(0, width), generator.integers(0, height)
        size = generator.integers(3, max(4, width // 4))
        if generator.integers(0, 2):
            mask = (abs(x - cx) < size) & (abs(y - cy) < size // 2 + 1)
        else:
            mask = (x - cx) ** 2 + (y - cy) ** 2 < size * size
        red[mask], green[mask], blue[mask] = colour
    return pack565(red, green, blue)


def edges_frame(generator, width, height):
    # Black and white edges, stripes and a checkerboard saturate the gradients
    y, x = np.mgrid[0:height, 0:width]
    white = (x < width // 3) ^ (y < height // 2)
    white |= ((x // 2) % 2 == 0) & (x > 2 * width // 3)
    white ^= ((x + y) % 2 == 0) & (y > 3 * height // 4)
    frame = np.where(white, 0xFFFF, 0x0000).astype(np.uint16)
    frame[:, width // 2] = 0xF800
    frame[height // 3, :] = 0x07E0
    return frame


KINDS = {"random": random_frame, "gradient": gradient_frame, "shapes": shapes_frame, "edges": edges_frame}


def main():
    parser = argparse.ArgumentParser(description="Write input frames and the model's cells for the extraction testbench.")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--kinds", default="random,gradient,shapes,edges")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    pixel_lines = []
    cell_lines = {0: [], 4: [], 8: []}
    kinds = arguments.kinds.split(",")
    for kind in kinds:
        frame = KINDS[kind](generator, arguments.width, arguments.height)
        pixel_lines.extend(f"{value:04x}" for value in frame.ravel())
        for level, planes in computed_cells(frame).items():
            channels, rows, columns = planes.shape
            for row in range(rows):
                for column in range(columns):
                    value = 0
                    for channel in range(channels):
                        value |= int(planes[channel, row, column]) << (8 * channel)
                    cell_lines[level].append(f"{column:03x}{row:02x}{value:020x}")
        print(f"{kind}: {arguments.width}x{arguments.height} frame and its cells written")

    (arguments.out / "pixels.hex").write_text("\n".join(pixel_lines) + "\n")
    for level, lines in cell_lines.items():
        (arguments.out / f"cells{level}.hex").write_text("\n".join(lines) + "\n")
    (arguments.out / "frames.txt").write_text(f"{len(kinds)}\n")


if __name__ == "__main__":
    main()
