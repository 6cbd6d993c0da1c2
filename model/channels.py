# Channel extraction model

import functools
import pathlib

import numpy as np

TABLE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "tables"

CORDIC_ANGLES = (1536, 907, 479, 243, 122, 61, 31, 15, 8, 4, 2, 1)


@functools.lru_cache(maxsize=None)
def table(name):
    path = TABLE_DIRECTORY / f"{name}.hex"
    values = [int(line, 16) for line in path.read_text().split()]
    return np.array(values, dtype=np.int64)


def expand565(img):
    pixels = np.asarray(img).astype(np.int64)
    r5 = (pixels >> 11) & 31
    g6 = (pixels >> 5) & 63
    b5 = pixels & 31
    return (r5 << 3) | (r5 >> 2), (g6 << 2) | (g6 >> 4), (b5 << 3) | (b5 >> 2)


def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent, 0).astype(np.int64)


def luv_stages(img):
    red, green, blue = expand565(img)
    lin = table("lin")
    lr, lg, lb = lin[red], lin[green], lin[blue]

    # linear RGB to XYZ
    x = (1689 * lr + 1465 * lg + 739 * lb) >> 12
    y = (871 * lr + 2929 * lg + 296 * lb) >> 12
    z = (79 * lr + 488 * lg + 3893 * lb) >> 12
    lightness = table("lstar")[y]

    # normalize the denominator to nine bits
    denominator = x + 15 * y + 3 * z
    exponent = bit_length(denominator) - 9
    mantissa = np.where(exponent >= 0,
                        denominator >> np.maximum(exponent, 0),
                        denominator << np.maximum(-exponent, 0))
    reciprocal = table("recip")[np.clip(mantissa - 256, 0, 255)]
    up = np.where(denominator > 0, (4 * x * reciprocal) >> (11 + exponent), 0)
    vp = np.where(denominator > 0, (9 * y * reciprocal) >> (11 + exponent), 0)

    # scale u* and v* onto bytes
    u8 = np.clip((lightness * (up - 3241) * 1233 + 348593266 + 2**21) >> 22, 0, 255)
    v8 = np.clip((lightness * (vp - 7673) * 1233 + 530812473 + 2**21) >> 22, 0, 255)
    return {"R8": red, "G8": green, "B8": blue, "X": x, "Y": y, "Z": z, "D": denominator,
            "e": np.where(denominator > 0, exponent, 0), "m": np.where(denominator > 0, mantissa, 0),
            "UP": up, "VP": vp, "L8": lightness, "U8": u8, "V8": v8}


def luv(img):
    stages = luv_stages(img)
    return tuple(stages[name].astype(np.int32) for name in ("L8", "U8", "V8"))


def isqrt(values):
    values = np.asarray(values, dtype=np.int64)
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)

    # correct the float estimate in both directions
    for _ in range(2):
        root = np.where(root * root > values, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def cordic_phi(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    x = a << 6
    y = b << 6
    z = np.zeros(np.broadcast(a, b).shape, dtype=np.int64)
    for step, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> step), x - (y >> step)),
                   np.where(up, y - (x >> step), y + (x >> step)),
                   np.where(up, z + angle, z - angle))
    return np.clip((z + 8) >> 4, 0, 192)


def orientation(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)

    # fold into the upper half plane
    flip = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(flip, -gx, gx)
    gy = np.where(flip, -gy, gy)

    phi = cordic_phi(np.abs(gx), gy)
    theta = np.where(gx >= 0, phi, 384 - phi)
    return np.where(theta == 384, 0, theta)


def replicate(plane):
    return np.pad(plane, 1, mode="edge")


def gradient(plane):
    padded = replicate(np.asarray(plane, dtype=np.int64))
    gx = padded[1:-1, 2:] - padded[1:-1, :-2]
    gy = padded[2:, 1:-1] - padded[:-2, 1:-1]
    return gx, gy


def orientation_bins(magnitude, theta):
    magnitude = np.asarray(magnitude, dtype=np.int64)
    theta = np.asarray(theta, dtype=np.int64)
    sector = theta >> 6
    fraction = theta & 63
    low = (magnitude * (64 - fraction) + 32) >> 6
    high = magnitude - low
    bins = np.zeros((6,) + magnitude.shape, dtype=np.int64)
    for k in range(6):
        bins[k] = np.where(sector == k, low, 0) + np.where((sector + 1) % 6 == k, high, 0)
    return bins


def extraction_stages(img):
    stages = luv_stages(img)
    colour = [stages[name] for name in ("L8", "U8", "V8")]

    # select the strongest gradient, lowest channel on a tie
    best_q = best_gx = best_gy = None
    for plane in colour:
        gx, gy = gradient(plane)
        q = gx * gx + gy * gy
        if best_q is None:
            best_q, best_gx, best_gy = q, gx, gy
        else:
            stronger = q > best_q
            best_q = np.where(stronger, q, best_q)
            best_gx = np.where(stronger, gx, best_gx)
            best_gy = np.where(stronger, gy, best_gy)

    magnitude = isqrt(best_q)
    theta = orientation(best_gx, best_gy)
    bins = orientation_bins(magnitude, theta)
    stages.update({"gx": best_gx, "gy": best_gy, "q": best_q, "M": magnitude, "theta": theta})
    stages["channels"] = np.concatenate([np.stack(colour), magnitude[None], bins]).astype(np.int32)
    return stages


def pixel_channels(img):
    return extraction_stages(img)["channels"]


def smooth(F):
    planes = np.asarray(F, dtype=np.int64)
    padded = np.pad(planes, ((0, 0), (1, 1), (1, 1)), mode="edge")
    rows = padded[:, :, :-2] + 2 * padded[:, :, 1:-1] + padded[:, :, 2:]
    total = rows[:, :-2] + 2 * rows[:, 1:-1] + rows[:, 2:]
    return ((total + 8) >> 4).astype(np.int32)


def aggregate(S):
    planes = np.asarray(S, dtype=np.int64)
    total = planes[:, 0::2, 0::2] + planes[:, 0::2, 1::2] + planes[:, 1::2, 0::2] + planes[:, 1::2, 1::2]
    return np.minimum(255, total >> 2).astype(np.uint8)


def halve(img):
    pixels = np.asarray(img).astype(np.int64)
    result = np.zeros((pixels.shape[0] // 2, pixels.shape[1] // 2), dtype=np.int64)
    for shift, mask in ((11, 31), (5, 63), (0, 31)):
        component = (pixels >> shift) & mask
        total = component[0::2, 0::2] + component[0::2, 1::2] + component[1::2, 0::2] + component[1::2, 1::2]
        result |= ((total + 2) >> 2) << shift
    return result.astype(np.uint16)


def cells(img):
    return aggregate(smooth(pixel_channels(img)))


def computed_cells(img):
    half = halve(img)
    return {0: cells(img), 4: cells(half), 8: cells(halve(half))}
