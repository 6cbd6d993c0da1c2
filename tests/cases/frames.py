# Synthetic camera frames

import numpy as np


def pack565(red, green, blue):
    red = np.clip(np.rint(np.asarray(red) * 31 / 255), 0, 31).astype(np.uint16)
    green = np.clip(np.rint(np.asarray(green) * 63 / 255), 0, 63).astype(np.uint16)
    blue = np.clip(np.rint(np.asarray(blue) * 31 / 255), 0, 31).astype(np.uint16)
    return (red << 11) | (green << 5) | blue


def grey(level):
    return int(pack565(level, level, level))


def gradient(width, height, seed=0):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    angle = rng.uniform(0, 2 * np.pi)
    ramp = (x * np.cos(angle) + y * np.sin(angle)) / np.hypot(width, height)
    red = 128 + 120 * np.sin(2 * np.pi * ramp + rng.uniform(0, 6))
    green = 255 * (x / (width - 1))
    blue = 255 * (y / (height - 1))
    return pack565(red, green, blue)


def noise(width, height, seed=0):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 65536, (height, width), dtype=np.uint16)


def shapes(width, height, seed=0, count=40):
    rng = np.random.default_rng(seed)
    frame = gradient(width, height, seed + 1)
    y, x = np.mgrid[0:height, 0:width]
    for _ in range(count):
        colour = int(rng.integers(0, 65536))
        centre_x, centre_y = rng.uniform(0, width), rng.uniform(0, height)
        size_x, size_y = rng.uniform(4, width / 6), rng.uniform(4, height / 6)

        # draw a rectangle or an ellipse
        if rng.random() < 0.5:
            inside = (np.abs(x - centre_x) < size_x) & (np.abs(y - centre_y) < size_y)
        else:
            inside = ((x - centre_x) / size_x) ** 2 + ((y - centre_y) / size_y) ** 2 < 1
        frame[inside] = colour
    return frame


def draw_figure(frame, left, top, width, height, colour):
    frame_height, frame_width = frame.shape
    y, x = np.mgrid[0:frame_height, 0:frame_width]
    centre = left + width / 2

    # head, torso and legs
    head = ((x - centre) / (width * 0.18)) ** 2 + ((y - top - height * 0.09) / (height * 0.09)) ** 2 < 1
    torso = (np.abs(x - centre) < width * 0.3) & (y >= top + height * 0.17) & (y < top + height * 0.58)
    legs = (np.abs(np.abs(x - centre) - width * 0.14) < width * 0.1) & (y >= top + height * 0.58) & (y < top + height)
    frame[head | torso | legs] = colour


# figure scales that fill a window of level 0, 2, 4 or 6
FIGURE_SCALES = (1.0, 10 / 7, 2.0, 20 / 7)


def figures(width, height, seed=0, count=8):
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    frame = pack565(170 + 40 * x / width, 180 + 30 * y / height, 190 - 20 * x / width)
    placed = []
    for _ in range(count * 20):
        if len(placed) == count:
            break
        scale = FIGURE_SCALES[int(rng.integers(0, len(FIGURE_SCALES)))]
        figure_width, figure_height = 16 * scale, 40 * scale
        if figure_width >= width or figure_height >= height:
            continue
        left = rng.uniform(0, width - figure_width)
        top = rng.uniform(0, height - figure_height)
        if any(abs(left - other_left) < 24 * scale + 8 and abs(top - other_top) < 48 * scale + 8
               for other_left, other_top in placed):
            continue
        placed.append((left, top))
        shade = rng.integers(10, 70, 3)
        draw_figure(frame, left, top, figure_width, figure_height, int(pack565(*shade)))
    return frame


FRAMES = {
    "gradient": gradient,
    "noise": noise,
    "shapes": shapes,
    "figures": figures,
}


def make(name, width, height, seed=0):
    return FRAMES[name](width, height, seed)
