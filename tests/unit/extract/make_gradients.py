#!/usr/bin/env python3
# Gradient vectors and the model's magnitude and orientation

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model.channels import isqrt, orientation  # noqa: E402


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(5)

    # Every gradient in channel 0, then random triples with forced ties
    gx, gy = np.meshgrid(np.arange(-255, 256), np.arange(-255, 256))
    single = np.zeros((gx.size, 6), dtype=np.int64)
    single[:, 0], single[:, 3] = gx.ravel(), gy.ravel()
    triples = generator.integers(-255, 256, size=(60000, 6))
    triples[:20000, 1], triples[:20000, 4] = triples[:20000, 3], triples[:20000, 0]
    triples[20000:30000, 2], triples[20000:30000, 5] = -triples[20000:30000, 0], -triples[20000:30000, 3]
    vectors = np.concatenate([single, triples])

    energy = vectors[:, 0:3] ** 2 + vectors[:, 3:6] ** 2
    best = np.argmax(energy, axis=1)
    rows = np.arange(len(vectors))
    magnitude = isqrt(energy[rows, best])
    theta = orientation(vectors[rows, best], vectors[rows, best + 3])

    lines = []
    for vector, m, t in zip(vectors, magnitude, theta):
        packed = 0
        for value in vector:
            packed = (packed << 9) | (int(value) & 511)
        lines.append(f"{packed:014x}{(int(m) << 9) | int(t):05x}")
    (out / "gradients.hex").write_text("\n".join(lines) + "\n")
    (out / "count.txt").write_text(f"{len(lines)}\n")
    print(f"wrote {len(lines)} gradient vectors to {out / 'gradients.hex'}")


if __name__ == "__main__":
    main()
