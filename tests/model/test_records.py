# Suppression and record tests

import pytest

from model import records


def test_hit_order():
    hits = [(5, 1, 0, 0), (7, 2, 3, 3), (5, 0, 9, 1), (5, 0, 2, 1), (5, 0, 4, 0), (-3, 0, 0, 0)]
    assert records.order_hits(hits) == [(7, 2, 3, 3), (5, 0, 4, 0), (5, 0, 2, 1), (5, 0, 9, 1), (5, 1, 0, 0),
                                        (-3, 0, 0, 0)]


def test_best_256():
    hits = [(k % 300, 0, k % 155, k // 155) for k in range(300)]
    kept, overflow = records.best_hits(hits)
    assert overflow and len(kept) == 256
    assert kept[0][0] == 299 and kept[-1][0] == 44
    kept, overflow = records.best_hits(hits[:256])
    assert not overflow and len(kept) == 256


@pytest.mark.parametrize("level, i, j, box", [
    (0, 0, 0, (0, 0, 24, 48)),
    (0, 154, 108, (616, 432, 640, 480)),
    # 20/17: 4 * 20 // 17 = 4, 28 * 20 // 17 = 32, 52 * 20 // 17 = 61
    (1, 1, 1, (4, 4, 32, 61)),
    (4, 1, 2, (8, 16, 56, 112)),
    (10, 18, 6, (480, 160, 640, 480)),
    # 5/3 rounds down: 4 * 5 // 3 = 6, 28 * 5 // 3 = 46
    (3, 1, 0, (6, 0, 46, 80)),
])
def test_box_rule(level, i, j, box):
    assert records.box(level, i, j) == box


def test_suppression_half_overlap():
    a = (0, 0, 24, 48)
    # inter 16 x 48 = 768 and 3 * 768 = 2304 = 1152 + 1152, suppressed at exactly one half
    assert records.overlaps(a, (8, 0, 32, 48))
    # inter 15 x 48 = 720 and 2160 < 2304, kept
    assert not records.overlaps(a, (9, 0, 33, 48))
    # touching edges do not intersect
    assert not records.overlaps(a, (24, 0, 48, 48))
    assert records.intersection(a, (24, 0, 48, 48)) == 0


def test_suppression_keeps_in_hit_order():
    # windows 0 and 2 of level 0 overlap by 16 pixels, windows 2 and 5 by 12
    hits = [(10, 0, 0, 0), (20, 0, 2, 0), (5, 0, 5, 0), (1, 0, 20, 0)]
    header, kept = records.frame_records(hits)
    assert [(record["score"], record["i"]) for record in kept] == [(20, 2), (5, 5), (1, 20)]
    assert header["record_count"] == 3 and header["hit_count"] == 4
    assert header["flags"] == records.VALID


def test_suppression_chain():
    # A suppressed box never suppresses another one.
    hits = [(30, 0, 0, 0), (20, 0, 2, 0), (10, 0, 4, 0)]
    _, kept = records.frame_records(hits)
    assert [record["i"] for record in kept] == [0, 4]


def test_record_limit():
    hits = [(100 - k, 0, 6 * (k % 25), 12 * (k // 25)) for k in range(70)]
    header, kept = records.frame_records(hits)
    assert len(kept) == 64
    assert header["flags"] == records.VALID | records.RECORD_OVERFLOW
    header, kept = records.frame_records(hits[:64])
    assert len(kept) == 64 and header["flags"] == records.VALID


def test_suppressed_65th_is_no_overflow():
    hits = [(100 - k, 0, 6 * (k % 25), 12 * (k // 25)) for k in range(64)] + [(1, 0, 1, 0)]
    header, kept = records.frame_records(hits)
    assert len(kept) == 64 and not header["flags"] & records.RECORD_OVERFLOW


def test_hit_count_saturates():
    hits = [(0, 0, k % 155, k // 155) for k in range(16895)] * 4
    header, _ = records.frame_records(hits)
    assert header["hit_count"] == 65535
    assert header["flags"] & records.HIT_OVERFLOW


def test_header_layout():
    header = {"frame_number": 0x12345678, "flags": records.VALID | records.LONG | (2 << 6), "record_count": 2,
              "config_number": 0xAB, "unfinished": 0x01020304, "hit_count": 0xBEEF}
    data = records.header_bytes(header)
    assert data == bytes([0x78, 0x56, 0x34, 0x12, 0x81, 0x01, 0x02, 0xAB,
                          0x04, 0x03, 0x02, 0x01, 0xEF, 0xBE, 0x00, 0x00])


def test_record_layout():
    record = {"box": (0x0102, 0x0304, 0x0506, 0x0708), "score": -2, "level": 10, "i": 154, "j": 108}
    data = records.record_bytes(record)
    assert data == bytes([0x02, 0x01, 0x04, 0x03, 0x06, 0x05, 0x08, 0x07,
                          0xFE, 0xFF, 0xFF, 0xFF, 10, 154, 108, 0])


def test_memory_image():
    hits = [(9, 0, 0, 0), (-(2**26), 1, 1, 1)]
    header, kept = records.frame_records(hits, frame_number=7, config_number=3)
    data = records.record_set_bytes(header, kept)
    assert len(data) == 16 + 16 * 2
    image = records.memory_image(header, kept)
    assert len(image) == 1040 and image[48:] == bytes(992)
    assert records.parse_memory(image) == (header, kept)
    assert image[40:44] == (-(2**26)).to_bytes(4, "little", signed=True)


def test_dropped_header():
    header = records.dropped_header(9, 3, config_number=4, long_lines=True)
    image = records.memory_image(header, [])
    assert image[:16] == bytes([9, 0, 0, 0, 0xC0, 0x01, 0, 4, 0, 0, 0, 0, 0, 0, 0, 0])
    assert records.flag_names(header["flags"]) == ["LONG", "DROP_LOST"]
    with pytest.raises(ValueError):
        records.dropped_header(9, 0)
