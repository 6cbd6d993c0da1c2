# Suppression and record model

import struct

from .pyramid import LEVELS

HIT_LIMIT = 256
RECORD_LIMIT = 64
HEADER_BYTES = 16
RECORD_BYTES = 16
MEMORY_BYTES = HEADER_BYTES + RECORD_LIMIT * RECORD_BYTES
HIT_COUNT_LIMIT = 65535

# header flags
VALID = 1 << 0
HIT_OVERFLOW = 1 << 1
RECORD_OVERFLOW = 1 << 2
UNFINISHED = 1 << 3
ABORTED = 1 << 4
DROP_SHIFT = 6
LONG = 1 << 8

DROP_REASONS = {0: "none", 1: "DROP_LINE", 2: "DROP_SHORT", 3: "DROP_LOST"}


def hit_key(hit):
    score, level, i, j = hit
    return (-score, level, j, i)


def order_hits(hits):
    return sorted(hits, key=hit_key)


def best_hits(hits):
    ordered = order_hits(hits)
    return ordered[:HIT_LIMIT], len(ordered) > HIT_LIMIT


def box(level, i, j):
    ratio = LEVELS[level][3]
    p, q = ratio.numerator, ratio.denominator
    return ((4 * i * q) // p, (4 * j * q) // p, ((4 * i + 24) * q) // p, ((4 * j + 48) * q) // p)


def area(rectangle):
    x0, y0, x1, y1 = rectangle
    return (x1 - x0) * (y1 - y0)


def intersection(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0, width) * max(0, height)


def overlaps(a, b):
    return 3 * intersection(a, b) >= area(a) + area(b)


def suppress(kept_hits):
    records = []
    overflow = False
    for score, level, i, j in kept_hits:
        rectangle = box(level, i, j)
        if any(overlaps(rectangle, record["box"]) for record in records):
            continue
        if len(records) == RECORD_LIMIT:
            overflow = True
            break
        records.append({"box": rectangle, "score": score, "level": level, "i": i, "j": j})
    return records, overflow


def frame_records(hits, frame_number=0, config_number=0, unfinished=0, aborted=False, long_lines=False):
    kept, hit_overflow = best_hits(hits)
    records, record_overflow = suppress(kept)
    flags = VALID
    flags |= HIT_OVERFLOW if hit_overflow else 0
    flags |= RECORD_OVERFLOW if record_overflow else 0
    flags |= UNFINISHED if unfinished else 0
    flags |= ABORTED if aborted else 0
    flags |= LONG if long_lines else 0
    header = {
        "frame_number": frame_number,
        "flags": flags,
        "record_count": len(records),
        "config_number": config_number,
        "unfinished": unfinished,
        "hit_count": min(len(hits), HIT_COUNT_LIMIT),
    }
    return header, records


def dropped_header(frame_number, reason, config_number=0, long_lines=False):
    if reason not in (1, 2, 3):
        raise ValueError(f"drop reason {reason} is not 1, 2 or 3")
    return {
        "frame_number": frame_number,
        "flags": (reason << DROP_SHIFT) | (LONG if long_lines else 0),
        "record_count": 0,
        "config_number": config_number,
        "unfinished": 0,
        "hit_count": 0,
    }


def header_bytes(fields):
    return struct.pack("<IHBBIHH", fields["frame_number"] & 0xFFFFFFFF, fields["flags"], fields["record_count"],
                       fields["config_number"] & 0xFF, fields["unfinished"], fields["hit_count"], 0)


def record_bytes(record):
    x0, y0, x1, y1 = record["box"]
    return struct.pack("<HHHHiBBBB", x0, y0, x1, y1, record["score"], record["level"], record["i"], record["j"], 0)


def record_set_bytes(header_fields, records):
    if header_fields["record_count"] != len(records):
        raise ValueError("the header record count differs from the records given")
    return header_bytes(header_fields) + b"".join(record_bytes(record) for record in records)


def memory_image(header_fields, records):
    return record_set_bytes(header_fields, records).ljust(MEMORY_BYTES, b"\0")


def parse_memory(data):
    frame_number, flags, count, config_number, unfinished, hit_count, _ = struct.unpack_from("<IHBBIHH", data, 0)
    header = {"frame_number": frame_number, "flags": flags, "record_count": count,
              "config_number": config_number, "unfinished": unfinished, "hit_count": hit_count}
    records = []
    for index in range(count):
        x0, y0, x1, y1, score, level, i, j, _ = struct.unpack_from("<HHHHiBBBB", data, HEADER_BYTES + RECORD_BYTES * index)
        records.append({"box": (x0, y0, x1, y1), "score": score, "level": level, "i": i, "j": j})
    return header, records


def flag_names(flags):
    names = [name for name, bit in (("VALID", VALID), ("HIT_OVERFLOW", HIT_OVERFLOW),
                                    ("RECORD_OVERFLOW", RECORD_OVERFLOW), ("UNFINISHED", UNFINISHED),
                                    ("ABORTED", ABORTED), ("LONG", LONG)) if flags & bit]
    reason = (flags >> DROP_SHIFT) & 3
    if reason:
        names.append(DROP_REASONS[reason])
    return names


def listing(header, records):
    lines = [
        f"frame {header['frame_number']} set {header['config_number']} flags 0x{header['flags']:04x}"
        f" ({' '.join(flag_names(header['flags'])) or 'none'})",
        f"hits {header['hit_count']} unfinished {header['unfinished']} records {header['record_count']}",
    ]
    for index, record in enumerate(records):
        x0, y0, x1, y1 = record["box"]
        lines.append(f"{index:2d} box {x0:3d} {y0:3d} {x1:3d} {y1:3d} score {record['score']:9d}"
                     f" level {record['level']:2d} i {record['i']:3d} j {record['j']:3d}")
    return "\n".join(lines) + "\n"
