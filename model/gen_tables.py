# LUV table generator

import argparse
import math
import pathlib

TABLE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "tables"


def round_half_up(value):
    return int(math.floor(value + 0.5))


def srgb_decode(c):
    if c <= 0.04045:
        return c / 12.92
    return ((c + 0.055) / 1.055) ** 2.4


def lstar(y):
    if y > 0.008856:
        return 116.0 * y ** (1.0 / 3.0) - 16.0
    return 903.3 * y


def lin_table():
    return [round_half_up(4095 * srgb_decode(i / 255)) for i in range(256)]


def lstar_table():
    return [min(255, max(0, round_half_up(2.55 * lstar(y / 4095)))) for y in range(4096)]


def recip_table():
    return [2**25 // (256 + i) for i in range(256)]


# name, digits, builder
TABLES = {
    "lin": (3, lin_table),
    "lstar": (2, lstar_table),
    "recip": (5, recip_table),
}


def table_text(name):
    digits, builder = TABLES[name]
    return "".join(f"{value:0{digits}x}\n" for value in builder())


def main():
    parser = argparse.ArgumentParser(description="Write the LUV tables as $readmemh files.")
    parser.add_argument("--out", type=pathlib.Path, default=TABLE_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    failures = 0
    for name in TABLES:
        path = arguments.out / f"{name}.hex"
        text = table_text(name)
        if arguments.check:
            same = path.exists() and path.read_text() == text
            print(f"{path}: {'matches' if same else 'DIFFERS'}")
            failures += not same
        else:
            arguments.out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"wrote {path} ({len(text.splitlines())} entries)")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
