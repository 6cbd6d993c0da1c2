# LUV table tests

import subprocess
import sys

from conftest import ROOT
from model import channels, gen_tables


def test_files_match_generator():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_tables.py"), "--check"],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0


def test_sizes_and_widths():
    for name, entries, bits in (("lin", 256, 12), ("lstar", 4096, 8), ("recip", 256, 18)):
        values = channels.table(name)
        assert len(values) == entries
        assert values.min() >= 0 and values.max() < 2**bits


def test_end_points():
    assert channels.table("lin")[0] == 0
    assert channels.table("lin")[255] == 4095
    assert channels.table("lstar")[0] == 0
    assert channels.table("lstar")[4095] == 255
    assert channels.table("recip")[0] == 131072
    assert channels.table("recip")[255] == 2**25 // 511


def test_linear_segment():
    # check the linear parts of both curves
    assert gen_tables.lin_table()[10] == round(4095 * 10 / 255 / 12.92)
    assert gen_tables.lstar_table()[20] == round(2.55 * 903.3 * 20 / 4095)
