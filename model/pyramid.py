# Channel pyramid model

from fractions import Fraction

import numpy as np

from . import channels

# level, source level, ratio to source, image ratio to level 0
LEVELS = (
    (0, None, Fraction(1), Fraction(1)),
    (1, 0, Fraction(17, 20), Fraction(17, 20)),
    (2, 0, Fraction(7, 10), Fraction(7, 10)),
    (3, 0, Fraction(3, 5), Fraction(3, 5)),
    (4, None, Fraction(1), Fraction(1, 2)),
    (5, 4, Fraction(4, 5), Fraction(2, 5)),
    (6, 4, Fraction(7, 10), Fraction(7, 20)),
    (7, 4, Fraction(3, 5), Fraction(3, 10)),
    (8, None, Fraction(1), Fraction(1, 4)),
    (9, 8, Fraction(4, 5), Fraction(1, 5)),
    (10, 8, Fraction(3, 5), Fraction(3, 20)),
)

RESAMPLED_LEVELS = (1, 2, 3, 5, 6, 7, 9, 10)

CHANNEL_COUNT = 10
WINDOW_WIDTH = 12
WINDOW_HEIGHT = 24
STRIP_WIDTH = 32
STRIP_STEP = 22
STRIP_WINDOW_COLUMNS = 11
PLANE_ALIGNMENT = 512
UNIT_FACTOR = 4096


def window_span(cells, size):
    return (cells - size) // 2 + 1 if cells >= size else 0


def level_table(W, H):
    if W % 160 or H % 40:
        raise ValueError(f"frame {W}x{H}: the width must be a multiple of 160 and the height of 40")
    table = []
    for level, source, ratio, image_ratio in LEVELS:
        width = W // 2 * image_ratio
        height = H // 2 * image_ratio
        assert width.denominator == 1 and height.denominator == 1
        width, height = int(width), int(height)
        columns = window_span(width, WINDOW_WIDTH) if height >= WINDOW_HEIGHT else 0
        rows = window_span(height, WINDOW_HEIGHT) if width >= WINDOW_WIDTH else 0
        table.append({
            "level": level,
            "source": source,
            "cells_w": width,
            "cells_h": height,
            "n": ratio.numerator,
            "d": ratio.denominator,
            "p": image_ratio.numerator,
            "q": image_ratio.denominator,
            "windows_x": columns,
            "windows_y": rows,
            "windows": columns * rows,
        })
    return table


def window_count(W, H):
    return sum(entry["windows"] for entry in level_table(W, H))


def cell_bytes(W, H):
    return CHANNEL_COUNT * sum(entry["cells_w"] * entry["cells_h"] for entry in level_table(W, H))


def resample_axis(size_source, size_destination, n, d):
    index = np.arange(size_destination, dtype=np.int64)
    position = (((2 * index + 1) * d - n) * 128) // n
    first = position >> 8
    fraction = position & 255
    second = np.minimum(first + 1, size_source - 1)
    return first, second, fraction


def resample(src_cells, n, d, factors10):
    source = np.asarray(src_cells, dtype=np.int64)
    _, height_source, width_source = source.shape
    if (width_source * n) % d or (height_source * n) % d:
        raise ValueError(f"{width_source}x{height_source} cells do not scale by {n}/{d}")
    width = width_source * n // d
    height = height_source * n // d
    i0, i1, fx = resample_axis(width_source, width, n, d)
    j0, j1, fy = resample_axis(height_source, height, n, d)

    # interpolate along rows then columns
    fx = fx[None, None, :]
    fy = fy[None, :, None]
    top = source[:, j0][:, :, i0] * (256 - fx) + source[:, j0][:, :, i1] * fx
    bottom = source[:, j1][:, :, i0] * (256 - fx) + source[:, j1][:, :, i1] * fx
    value = (top * (256 - fy) + bottom * fy + 2**15) >> 16

    # apply the power-law factor
    factors = np.asarray(factors10, dtype=np.int64).reshape(CHANNEL_COUNT, 1, 1)
    return np.minimum(255, (value * factors + 2048) >> 12).astype(np.uint8)


def unit_factors():
    return np.full((len(RESAMPLED_LEVELS), CHANNEL_COUNT), UNIT_FACTOR, dtype=np.int64)


def pyramid(img, factors=None):
    if factors is None:
        factors = unit_factors()
    factors = np.asarray(factors, dtype=np.int64)
    if factors.shape != (len(RESAMPLED_LEVELS), CHANNEL_COUNT):
        raise ValueError(f"power-law factors must be 8x10, got {factors.shape}")
    height, width = np.asarray(img).shape
    table = level_table(width, height)
    levels = [None] * len(LEVELS)
    computed = channels.computed_cells(img)
    for level, cells in computed.items():
        levels[level] = cells
    for row, level in enumerate(RESAMPLED_LEVELS):
        entry = table[level]
        levels[level] = resample(levels[entry["source"]], entry["n"], entry["d"], factors[row])
        assert levels[level].shape == (CHANNEL_COUNT, entry["cells_h"], entry["cells_w"])
    return levels


def plane_stride(words):
    # Round up to an odd number of blocks, so consecutive planes start in different banks
    blocks = -(-words // PLANE_ALIGNMENT)
    return (blocks | 1) * PLANE_ALIGNMENT


def slot_layout(W, H):
    planes = []
    address = 0
    for entry in level_table(W, H):
        words = entry["cells_w"] // 4 * entry["cells_h"]
        for channel in range(CHANNEL_COUNT):
            planes.append({
                "level": entry["level"],
                "channel": channel,
                "base": address,
                "words": words,
                "row_words": entry["cells_w"] // 4,
            })
            address += plane_stride(words)
    return {"planes": planes, "words": address}


def plane_words(cells_plane):
    plane = np.ascontiguousarray(np.asarray(cells_plane, dtype=np.uint8))
    return plane.view("<u4").reshape(-1)


def slot_image(levels, W, H):
    layout = slot_layout(W, H)
    image = np.zeros(layout["words"], dtype=np.uint32)
    for plane in layout["planes"]:
        words = plane_words(levels[plane["level"]][plane["channel"]])
        image[plane["base"]:plane["base"] + plane["words"]] = words
    return image


def strips(level_cells_w):
    columns = window_span(level_cells_w, WINDOW_WIDTH)
    result = []
    for strip in range(-(-columns // STRIP_WINDOW_COLUMNS)):
        start = STRIP_STEP * strip
        first_window = STRIP_WINDOW_COLUMNS * strip
        window_columns = min(STRIP_WINDOW_COLUMNS, columns - first_window)
        result.append({
            "strip": strip,
            "start_cell": start,
            "width": min(STRIP_WIDTH, level_cells_w - start),
            "first_window": first_window,
            "window_columns": window_columns,
        })
    return result
