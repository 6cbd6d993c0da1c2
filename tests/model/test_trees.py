# Tree cascade tests

import numpy as np
import pytest

from model import pyramid, trees


def node(ch=0, x0=0, x1=12, y0=0, y1=24, thr=0):
    return {"ch": ch, "x0": x0, "x1": x1, "y0": y0, "y1": y1, "thr": thr}


def tree(nodes=None, leaves=(0, 0, 0, 0), reject=trees.NEVER_REJECT):
    return trees.pack({"nodes": nodes or [node(), node(), node()], "leaves": list(leaves), "reject": reject})


def random_fields(rng):
    nodes = []
    for _ in range(3):
        x0 = int(rng.integers(0, 13))
        y0 = int(rng.integers(0, 25))
        nodes.append(node(int(rng.integers(0, 10)), x0, int(rng.integers(x0, 13)), y0, int(rng.integers(y0, 25)),
                          int(rng.integers(0, 2**17))))
    return {"nodes": nodes, "leaves": [int(v) for v in rng.integers(-2**15, 2**15, 4)],
            "reject": int(rng.integers(-2**26, 2**26))}


def test_pack_round_trip():
    rng = np.random.default_rng(1)
    for _ in range(500):
        fields = random_fields(rng)
        desc = trees.pack(fields)
        assert desc < 2**208
        assert trees.unpack(desc) == fields
        assert trees.from_bytes(trees.to_bytes(desc)) == desc
        assert trees.check(desc)


def test_bit_positions():
    assert trees.pack({"nodes": [node(ch=9, x1=0, y1=0), node(x1=0, y1=0), node(x1=0, y1=0)],
                       "leaves": [0] * 4, "reject": 0}) == 9
    assert trees.pack({"nodes": [node(x1=0, y1=0, thr=1), node(x1=0, y1=0), node(x1=0, y1=0)],
                       "leaves": [0] * 4, "reject": 0}) == 1 << 22
    zero = [node(x1=0, y1=0)] * 3
    assert trees.pack({"nodes": [zero[0], node(ch=1, x1=0, y1=0), zero[0]], "leaves": [0] * 4, "reject": 0}) == 1 << 39
    assert trees.pack({"nodes": [zero[0], zero[0], node(ch=1, x1=0, y1=0)], "leaves": [0] * 4, "reject": 0}) == 1 << 78
    assert trees.pack({"nodes": zero, "leaves": [1, 0, 0, 0], "reject": 0}) == 1 << 117
    assert trees.pack({"nodes": zero, "leaves": [0, 0, 0, -1], "reject": 0}) == 0xFFFF << 165
    assert trees.pack({"nodes": zero, "leaves": [0] * 4, "reject": -1}) == (2**27 - 1) << 181
    assert trees.pack({"nodes": zero, "leaves": [0] * 4, "reject": -(2**26)}) == 1 << 207


def test_byte_order():
    desc = trees.pack({"nodes": [node(ch=5, x0=3, x1=3, y1=0)] + [node(x1=0, y1=0)] * 2,
                       "leaves": [0] * 4, "reject": -(2**26)})
    data = trees.to_bytes(desc)
    assert len(data) == 26
    assert data[0] == 0x35
    assert data[25] == 0x80


@pytest.mark.parametrize("field, value", [
    ("ch", 10), ("ch", 15), ("x0", 13), ("x1", 13), ("x1", 15), ("y0", 25), ("y1", 25), ("y1", 31),
])
@pytest.mark.parametrize("index", [0, 1, 2])
def test_refusal_of_each_field(field, value, index):
    nodes = [node(), node(), node()]
    nodes[index][field] = value
    if field == "x0":
        nodes[index]["x1"] = 12
    assert not trees.check(trees.pack({"nodes": nodes, "leaves": [0] * 4, "reject": 0}))


@pytest.mark.parametrize("index", [0, 1, 2])
def test_refusal_of_reversed_rectangles(index):
    for swap in ({"x0": 5, "x1": 4}, {"y0": 9, "y1": 8}):
        nodes = [node(), node(), node()]
        nodes[index].update(swap)
        assert not trees.check(trees.pack({"nodes": nodes, "leaves": [0] * 4, "reject": 0}))


def test_edges_accepted():
    assert trees.check(tree([node(ch=9, x0=12, x1=12, y0=24, y1=24), node(x0=0, x1=0), node(y0=7, y1=7)]))


def test_model_loader_refuses():
    good = trees.to_bytes(tree())
    bad = bytearray(good)
    bad[0] = 0x0A
    assert len(trees.load_model(good * 3)) == 3
    with pytest.raises(ValueError):
        trees.load_model(good + bytes(bad))
    with pytest.raises(ValueError):
        trees.load_model(good[:-1])


def test_modular_band_against_brute_force():
    rng = np.random.default_rng(7)
    for trial in range(40):
        height = int(rng.integers(30, 120))
        width = int(rng.choice([44, 64, 96, 160]))
        plane = rng.integers(0, 256, (height, width))
        if trial % 4 == 0:
            plane[:] = 255
        columns = pyramid.window_span(width, 12)
        strip = int(rng.integers(0, -(-columns // 11)))
        start_row = int(rng.integers(0, height - 24 + 1))
        band = trees.integral_band(plane, strip, start_row)
        strip_width = band.shape[1] - 1
        for _ in range(30):
            x0 = int(rng.integers(0, strip_width + 1))
            x1 = int(rng.integers(x0, min(strip_width, x0 + 12) + 1))
            y0 = int(rng.integers(start_row, height + 1))
            y1 = int(rng.integers(y0, min(height, y0 + 24) + 1))
            expected = int(plane[y0:y1, 22 * strip + x0:22 * strip + x1].sum())
            assert trees.band_rect_sum(band, start_row, x0, x1, y0, y1) == expected


def test_band_wraps():
    # A tall saturated strip passes 2**18 many times over, so the corners wrap.
    plane = np.full((240, 32), 255)
    band = trees.integral_band(plane, 0, 0)
    assert band.max() < 2**18
    assert trees.band_rect_sum(band, 0, 0, 12, 200, 224) == 73440


def test_band_memory_addresses():
    rng = np.random.default_rng(8)
    plane = rng.integers(0, 256, (120, 160))
    memory = trees.band_memory(plane, 1, 10, 50)
    strip_cells = plane[10:, 22:54]
    # row 50 sits in slot 18, and row 19 is the oldest row held
    assert memory[18 * 32 + 31] == strip_cells[:40].sum() % 2**18
    assert memory[19 * 32 + 0] == strip_cells[:9, :1].sum() % 2**18
    assert memory[(50 % 32) * 32 + 5] == strip_cells[:40, :6].sum() % 2**18
    # rows before the start row + 1 are never written
    assert np.all(trees.band_memory(plane, 1, 10, 12)[:10 * 32] == 0)


def cascade_scalar(levels, descriptors, tree_count, threshold):
    hits = []
    counts = []
    for level, cells in enumerate(levels):
        _, height, width = cells.shape
        for j in range((height - 24) // 2 + 1 if height >= 24 and width >= 12 else 0):
            for i in range((width - 12) // 2 + 1):
                score = 0
                evaluated = 0
                rejected = False
                for desc in descriptors[:tree_count]:
                    fields = trees.unpack(desc)
                    nodes = fields["nodes"]

                    def test(n):
                        return trees.rect_sum(cells, n["ch"], n["x0"], n["x1"], n["y0"], n["y1"], i, j) >= n["thr"]

                    t0 = test(nodes[0])
                    t1 = test(nodes[1 + t0])
                    score += fields["leaves"][2 * t0 + t1]
                    evaluated += 1
                    if score < fields["reject"]:
                        rejected = True
                        break
                counts.append(evaluated)
                if not rejected and score >= threshold:
                    hits.append((score, level, i, j))
    return sorted(hits), counts


def calibrated_model(rng, levels, count):
    # Set each reject value at the 15th percentile of the running scores, so windows leave at many trees.
    fields = []
    for _ in range(count):
        entry = random_fields(rng)
        for item in entry["nodes"]:
            area = (item["x1"] - item["x0"]) * (item["y1"] - item["y0"])
            item["thr"] = int(area * rng.integers(20, 140))
        entry["leaves"] = [int(v) for v in rng.integers(-40, 41, 4)]
        entry["reject"] = trees.NEVER_REJECT
        fields.append(entry)
    for k in range(count):
        hits, _ = trees.evaluate(levels, [trees.pack(entry) for entry in fields], k + 1, trees.NEVER_REJECT)
        scores = np.array([hit[0] for hit in hits])
        fields[k]["reject"] = int(np.quantile(scores, 0.15)) if scores.size else 0
    return [trees.pack(entry) for entry in fields]


@pytest.mark.parametrize("block", [2, 20])
def test_evaluate_against_scalar(block):
    rng = np.random.default_rng(9)
    img = np.kron(rng.integers(0, 65536, (120 // block, 160 // block)), np.ones((block, block), dtype=np.int64))
    levels = pyramid.pyramid(img.astype(np.uint16))
    descriptors = calibrated_model(rng, levels, 12)
    for tree_count, threshold in ((12, 0), (7, -40), (0, 0), (0, 1)):
        hits, evaluated = trees.evaluate(levels, descriptors, tree_count, threshold)
        expected_hits, expected_counts = cascade_scalar(levels, descriptors, tree_count, threshold)
        counts = np.concatenate([level.reshape(-1) for level in evaluated])
        print(f"block {block} trees {tree_count}: {len(hits)} hits, leaving at {np.bincount(counts).tolist()}")
        assert sorted(hits) == expected_hits
        assert list(counts) == expected_counts
    assert len(trees.evaluate(levels, descriptors, 0, 0)[0]) == 1505
    assert trees.evaluate(levels, descriptors, 0, 1)[0] == []


def test_reject_is_strictly_below():
    img = np.zeros((120, 160), dtype=np.uint16)
    levels = pyramid.pyramid(img)
    # every node is true on an empty threshold, so every window takes leaf 3
    model = [tree(leaves=(0, 0, 0, 5), reject=5), tree(leaves=(0, 0, 0, 5), reject=11)]
    hits, evaluated = trees.evaluate(levels, model, 2, -100)
    assert hits == []
    assert all(np.all(level == 2) for level in evaluated)
    hits, evaluated = trees.evaluate(levels, model, 1, 5)
    assert len(hits) == 1505 and all(hit[0] == 5 for hit in hits)
