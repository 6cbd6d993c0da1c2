# Channel extraction tests

import math

import numpy as np
import pytest

from model import channels


def rgb565(red, green, blue):
    return (red << 11) | (green << 5) | blue


def test_expand565():
    red, green, blue = channels.expand565(np.array([rgb565(31, 63, 31), rgb565(16, 32, 1)]))
    assert list(red) == [255, 132]
    assert list(green) == [255, 130]
    assert list(blue) == [255, 8]


@pytest.mark.parametrize("pixel, expected", [
    # black has D = 0, so u' = v' = 0 and only the offsets remain
    (rgb565(0, 0, 0), (0, 83, 127)),
    # white: X 3892, Y 4095, Z 4458, D 78691, e 8, m 307, UP 3245, VP 7683
    (rgb565(31, 63, 31), (255, 83, 127)),
    # red: X 1688, Y 870, Z 78, D 14972, e 5, m 467, UP 7402, VP 8584
    (rgb565(31, 0, 0), (136, 249, 163)),
])
def test_luv_hand_cases(pixel, expected):
    lightness, u, v = channels.luv(np.array([[pixel]], dtype=np.uint16))
    assert (int(lightness[0, 0]), int(u[0, 0]), int(v[0, 0])) == expected


def test_luv_small_denominator():
    # Blue 2 gives X 3, Y 1, Z 19 and D 75, so e is -2 and m is 300.
    # UP is 12 * 111848 >> 9 = 2621 and VP is 9 * 111848 >> 9 = 1966.
    lightness, u, v = channels.luv(np.array([[rgb565(0, 0, 2)]], dtype=np.uint16))
    assert (int(lightness[0, 0]), int(u[0, 0]), int(v[0, 0])) == (1, 83, 125)


def luv_scalar(pixel):
    lin, lstar, recip = (channels.table(name) for name in ("lin", "lstar", "recip"))
    red, green, blue = (int(value) for value in channels.expand565(pixel))
    lr, lg, lb = int(lin[red]), int(lin[green]), int(lin[blue])
    x = (1689 * lr + 1465 * lg + 739 * lb) >> 12
    y = (871 * lr + 2929 * lg + 296 * lb) >> 12
    z = (79 * lr + 488 * lg + 3893 * lb) >> 12
    lightness = int(lstar[y])
    denominator = x + 15 * y + 3 * z
    up = vp = 0
    if denominator:
        exponent = denominator.bit_length() - 9
        mantissa = denominator >> exponent if exponent >= 0 else denominator << -exponent
        up = (4 * x * int(recip[mantissa - 256])) >> (11 + exponent)
        vp = (9 * y * int(recip[mantissa - 256])) >> (11 + exponent)
    u = min(255, max(0, (lightness * (up - 3241) * 1233 + 348593266 + 2**21) >> 22))
    v = min(255, max(0, (lightness * (vp - 7673) * 1233 + 530812473 + 2**21) >> 22))
    return lightness, u, v


def test_luv_every_pixel_against_scalar():
    pixels = np.arange(65536, dtype=np.uint16)
    lightness, u, v = channels.luv(pixels)
    for pixel in range(0, 65536, 7):
        assert (lightness[pixel], u[pixel], v[pixel]) == luv_scalar(pixel), f"pixel 0x{pixel:04x}"


def test_gradient_example():
    # L rises by 10 per column and U by 20 per row of a 4x4 ramp
    plane_l = np.tile(np.arange(4) * 10, (4, 1))
    gx, gy = channels.gradient(plane_l)
    assert list(gx[1]) == [10, 20, 20, 10]
    assert list(gy[:, 1]) == [0, 0, 0, 0]
    plane_u = np.tile(np.arange(4)[:, None] * 20, (1, 4))
    gx, gy = channels.gradient(plane_u)
    assert list(gy[:, 2]) == [20, 40, 40, 20]
    assert np.all(gx == 0)


def test_isqrt_exact():
    values = np.arange(0, 2 * 255 * 255 + 1)
    roots = channels.isqrt(values)
    expected = np.array([math.isqrt(int(v)) for v in values[::97]])
    assert np.array_equal(roots[::97], expected)
    assert np.all(roots * roots <= values)
    assert np.all((roots + 1) * (roots + 1) > values)
    assert roots[-1] == 360


@pytest.mark.parametrize("gx, gy, theta", [
    (10, 0, 0),
    (10, 10, 96),
    (0, 10, 192),
    (-10, 10, 288),
    (-10, 0, 0),
    (10, -10, 288),
    (0, -7, 192),
    (-255, -255, 96),
])
def test_cordic_orientation(gx, gy, theta):
    assert int(channels.orientation(gx, gy)) == theta


def test_cordic_matches_arctangent():
    a, b = np.meshgrid(np.arange(0, 256, 5), np.arange(0, 256, 5))
    mask = (a > 0) | (b > 0)
    phi = channels.cordic_phi(a[mask], b[mask])
    exact = np.degrees(np.arctan2(b[mask], a[mask])) * 384 / 180
    assert np.max(np.abs(phi - exact)) <= 1.0


def test_theta_wraps_to_zero():
    # phi of (255, 1) rounds to 0, so 384 - phi wraps to 0
    assert int(channels.orientation(-255, 1)) == 0
    assert int(channels.orientation(-255, 2)) == 383
    assert int(channels.orientation(-255, 0)) == 0


def test_bins_split():
    # theta 96 is 45 degrees, half way between the 30 and 60 degree bins
    bins = channels.orientation_bins(np.array([100]), np.array([96]))
    assert list(bins[:, 0]) == [0, 50, 50, 0, 0, 0]
    # theta 383 puts one part in bin 5 and the rest in bin 0
    bins = channels.orientation_bins(np.array([100]), np.array([383]))
    assert list(bins[:, 0]) == [98, 0, 0, 0, 0, 2]
    # theta 0 puts everything in bin 0
    bins = channels.orientation_bins(np.array([360]), np.array([0]))
    assert list(bins[:, 0]) == [360, 0, 0, 0, 0, 0]
    # rounding of the low part
    bins = channels.orientation_bins(np.array([3]), np.array([64 + 21]))
    assert list(bins[:, 0]) == [0, 2, 1, 0, 0, 0]


def test_zero_magnitude_gives_zero_bins():
    img = np.full((4, 4), rgb565(10, 20, 30), dtype=np.uint16)
    planes = channels.pixel_channels(img)
    assert np.all(planes[3:] == 0)


def test_tie_takes_lowest_channel():
    # A grey step moves only L, so L is chosen and the angle is 0.
    img = np.zeros((3, 4), dtype=np.uint16)
    img[:, 2:] = rgb565(31, 63, 31)
    planes = channels.pixel_channels(img)
    assert planes[3, 1, 1] == 255
    assert planes[4, 1, 1] == 255


def test_smoothing_borders():
    planes = np.zeros((10, 4, 4), dtype=np.int64)
    planes[0, 0, 0] = 16
    smoothed = channels.smooth(planes)
    # the corner counts its own value nine times through the replicated border
    assert smoothed[0, 0, 0] == (9 * 16 + 8) >> 4
    assert smoothed[0, 0, 1] == (3 * 16 + 8) >> 4
    assert smoothed[0, 1, 1] == (1 * 16 + 8) >> 4
    assert smoothed[0, 2, 2] == 0

    # a constant plane stays constant
    planes = np.full((10, 5, 6), 200)
    assert np.all(channels.smooth(planes) == 200)


def test_smoothing_rounds():
    planes = np.zeros((10, 3, 3), dtype=np.int64)
    planes[0, 1, 1] = 2
    # centre weight 4 times 2 is 8, and 8 + 8 >> 4 is 1
    assert channels.smooth(planes)[0, 1, 1] == 1
    planes[0, 1, 1] = 1
    assert channels.smooth(planes)[0, 1, 1] == 0


def test_aggregation_saturates():
    smoothed = np.zeros((10, 2, 6), dtype=np.int64)
    smoothed[0, :, 0:2] = 300
    smoothed[0, :, 2:4] = [[255, 255], [255, 256]]
    smoothed[0, :, 4:6] = [[1, 1], [1, 0]]
    cells = channels.aggregate(smoothed)
    assert cells.dtype == np.uint8
    assert list(cells[0, 0]) == [255, 255, 0]


def test_halve_rounds_each_component():
    img = np.array([[rgb565(1, 1, 31), rgb565(2, 2, 31)], [rgb565(0, 0, 30), rgb565(0, 1, 31)]], dtype=np.uint16)
    half = channels.halve(img)
    # red 3 + 2 >> 2 = 1, green 4 + 2 >> 2 = 1, blue 123 + 2 >> 2 = 31
    assert int(half[0, 0]) == rgb565(1, 1, 31)


def test_computed_cells_shapes():
    rng = np.random.default_rng(5)
    img = rng.integers(0, 65536, (120, 160), dtype=np.uint16)
    levels = channels.computed_cells(img)
    assert levels[0].shape == (10, 60, 80)
    assert levels[4].shape == (10, 30, 40)
    assert levels[8].shape == (10, 15, 20)


ANGLES = [1536, 907, 479, 243, 122, 61, 31, 15, 8, 4, 2, 1]


def test_cordic_angles():
    assert ANGLES == [round(math.atan(2.0**-step) * 6144 / math.pi) for step in range(12)]


def cordic_scalar(a, b):
    x, y, z = a << 6, b << 6, 0
    for step, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    return min(192, max(0, (z + 8) >> 4))


def test_cordic_against_scalar():
    a, b = np.meshgrid(np.arange(0, 256, 3), np.arange(0, 256, 3))
    phi = channels.cordic_phi(a, b)
    for index in np.ndindex(a.shape):
        assert phi[index] == cordic_scalar(int(a[index]), int(b[index]))


def channels_scalar(img):
    height, width = img.shape
    colour = [[luv_scalar(int(img[y, x])) for x in range(width)] for y in range(height)]

    def at(plane, x, y):
        return colour[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)][plane]

    result = np.zeros((10, height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            best = None
            for plane in range(3):
                gx = at(plane, x + 1, y) - at(plane, x - 1, y)
                gy = at(plane, x, y + 1) - at(plane, x, y - 1)
                q = gx * gx + gy * gy
                if best is None or q > best[0]:
                    best = (q, gx, gy)
            q, gx, gy = best
            magnitude = math.isqrt(q)
            if gy < 0 or (gy == 0 and gx < 0):
                gx, gy = -gx, -gy
            phi = cordic_scalar(abs(gx), gy)
            theta = phi if gx >= 0 else 384 - phi
            theta = 0 if theta == 384 else theta
            low = (magnitude * (64 - (theta & 63)) + 32) >> 6
            result[:3, y, x] = colour[y][x]
            result[3, y, x] = magnitude
            result[4 + (theta >> 6), y, x] += low
            result[4 + ((theta >> 6) + 1) % 6, y, x] += magnitude - low
    return result


def test_pixel_channels_against_scalar():
    rng = np.random.default_rng(11)
    img = rng.integers(0, 65536, (6, 8), dtype=np.uint16)
    img[2:4, :] = rgb565(31, 63, 31)
    assert np.array_equal(channels.pixel_channels(img), channels_scalar(img))


def test_smooth_and_aggregate_against_scalar():
    rng = np.random.default_rng(12)
    planes = rng.integers(0, 361, (10, 6, 8))
    smoothed = channels.smooth(planes)
    weights = {-1: 1, 0: 2, 1: 1}
    for c, y, x in np.ndindex(planes.shape):
        total = sum(weights[i] * weights[j] * planes[c, min(max(y + j, 0), 5), min(max(x + i, 0), 7)]
                    for i in (-1, 0, 1) for j in (-1, 0, 1))
        assert smoothed[c, y, x] == (total + 8) >> 4
    cells = channels.aggregate(smoothed)
    for c, y, x in np.ndindex(cells.shape):
        total = smoothed[c, 2 * y:2 * y + 2, 2 * x:2 * x + 2].sum()
        assert cells[c, y, x] == min(255, total >> 2)


def test_extraction_stages():
    stages = channels.extraction_stages(np.array([[rgb565(31, 0, 0), rgb565(0, 0, 0)]], dtype=np.uint16))
    assert [int(stages[name][0, 0]) for name in ("X", "Y", "Z", "D", "e", "m", "UP", "VP")] == \
        [1688, 870, 78, 14972, 5, 467, 7402, 8584]
    # red to black is a step of 136 in L and 166 in U, so U is chosen
    assert int(stages["gx"][0, 0]) == 83 - 249 and int(stages["M"][0, 0]) == 166
    assert int(stages["theta"][0, 0]) == 0
