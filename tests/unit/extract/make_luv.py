#!/usr/bin/env python3
# LUV values of every RGB565 pixel

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model.channels import luv  # noqa: E402


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    lightness, u_value, v_value = luv(np.arange(65536, dtype=np.int64))
    lines = [f"{int(l):02x}{int(u):02x}{int(v):02x}" for l, u, v in zip(lightness, u_value, v_value)]
    (out / "luv.hex").write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} LUV values to {out / 'luv.hex'}")


if __name__ == "__main__":
    main()
