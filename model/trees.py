# Tree cascade model

import numpy as np

from .pyramid import STRIP_STEP, STRIP_WIDTH, WINDOW_HEIGHT, WINDOW_WIDTH, window_span

DESCRIPTOR_BITS = 208
DESCRIPTOR_BYTES = 26
NODE_BITS = 39
LEAF_BITS = 16
REJECT_BITS = 27
INTEGRAL_BITS = 18
MAX_TREES = 2048
NEVER_REJECT = -(2**26)

# field, low bit, width
NODE_FIELDS = (
    ("ch", 0, 4),
    ("x0", 4, 4),
    ("x1", 8, 4),
    ("y0", 12, 5),
    ("y1", 17, 5),
    ("thr", 22, 17),
)
LEAF_BASE = 3 * NODE_BITS
REJECT_BASE = LEAF_BASE + 4 * LEAF_BITS


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_range(value, bits, signed):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} bits {'signed' if signed else 'unsigned'}")
    return value & ((1 << bits) - 1)


def pack_node(node):
    word = 0
    for name, low, width in NODE_FIELDS:
        word |= field_range(int(node[name]), width, False) << low
    return word


def unpack_node(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in NODE_FIELDS}


def pack(fields):
    nodes = fields["nodes"]
    leaves = fields["leaves"]
    if len(nodes) != 3 or len(leaves) != 4:
        raise ValueError("a tree has three nodes and four leaves")
    desc = 0
    for index, node in enumerate(nodes):
        desc |= pack_node(node) << (NODE_BITS * index)
    for index, leaf in enumerate(leaves):
        desc |= field_range(int(leaf), LEAF_BITS, True) << (LEAF_BASE + LEAF_BITS * index)
    desc |= field_range(int(fields["reject"]), REJECT_BITS, True) << REJECT_BASE
    return desc


def unpack(desc):
    nodes = [unpack_node((desc >> (NODE_BITS * index)) & ((1 << NODE_BITS) - 1)) for index in range(3)]
    leaves = [to_signed(desc >> (LEAF_BASE + LEAF_BITS * index), LEAF_BITS) for index in range(4)]
    return {"nodes": nodes, "leaves": leaves, "reject": to_signed(desc >> REJECT_BASE, REJECT_BITS)}


def to_bytes(desc):
    return int(desc).to_bytes(DESCRIPTOR_BYTES, "little")


def from_bytes(data):
    if len(data) != DESCRIPTOR_BYTES:
        raise ValueError(f"a descriptor is {DESCRIPTOR_BYTES} bytes, got {len(data)}")
    return int.from_bytes(data, "little")


def check(desc):
    for node in unpack(desc)["nodes"]:
        if node["ch"] > 9 or node["x0"] > 12 or node["x1"] > 12 or node["y0"] > 24 or node["y1"] > 24:
            return False
        if node["x0"] > node["x1"] or node["y0"] > node["y1"]:
            return False
    return True


def load_model(data):
    if len(data) % DESCRIPTOR_BYTES:
        raise ValueError(f"model length {len(data)} is not a multiple of {DESCRIPTOR_BYTES}")
    count = len(data) // DESCRIPTOR_BYTES
    if count > MAX_TREES:
        raise ValueError(f"model holds {count} trees, more than {MAX_TREES}")
    descriptors = [from_bytes(data[DESCRIPTOR_BYTES * k:DESCRIPTOR_BYTES * (k + 1)]) for k in range(count)]
    for index, desc in enumerate(descriptors):
        if not check(desc):
            raise ValueError(f"tree {index} is refused by the descriptor rule")
    return descriptors


def save_model(descriptors):
    return b"".join(to_bytes(desc) for desc in descriptors)


def rect_sum(cells, ch, x0, x1, y0, y1, i, j):
    plane = np.asarray(cells[ch], dtype=np.int64)
    return int(plane[2 * j + y0:2 * j + y1, 2 * i + x0:2 * i + x1].sum())


def integral(plane):
    values = np.asarray(plane, dtype=np.int64)
    result = np.zeros((values.shape[0] + 1, values.shape[1] + 1), dtype=np.int64)
    result[1:, 1:] = values.cumsum(axis=0).cumsum(axis=1)
    return result


def integral_band(plane, strip, start_row):
    cells = np.asarray(plane, dtype=np.int64)[start_row:, STRIP_STEP * strip:STRIP_STEP * strip + STRIP_WIDTH]
    return integral(cells) % (1 << INTEGRAL_BITS)


def band_rect_sum(band, start_row, x0, x1, y0, y1):
    # Rows of the band count from its start row, so the corners shift by it.
    a, b = y0 - start_row, y1 - start_row
    total = band[b, x1] - band[a, x1] - band[b, x0] + band[a, x0]
    return int(total % (1 << INTEGRAL_BITS))


def band_memory(plane, strip, start_row, last_row):
    # Hold rows start_row + 1 to last_row of the band at (y mod 32) * 32 + (x - 1), as one channel EBR does.
    band = integral_band(plane, strip, start_row)
    memory = np.zeros(1024, dtype=np.int64)
    width = band.shape[1] - 1
    for y in range(max(start_row + 1, last_row - 31), last_row + 1):
        memory[(y % 32) * 32:(y % 32) * 32 + width] = band[y - start_row, 1:]
    return memory


def tree_arrays(descriptors):
    count = len(descriptors)
    nodes = np.zeros((count, 3, 6), dtype=np.int64)
    leaves = np.zeros((count, 4), dtype=np.int64)
    reject = np.zeros(count, dtype=np.int64)
    for k, desc in enumerate(descriptors):
        fields = unpack(desc)
        for index, node in enumerate(fields["nodes"]):
            nodes[k, index] = [node[name] for name, _, _ in NODE_FIELDS]
        leaves[k] = fields["leaves"]
        reject[k] = fields["reject"]
    return nodes, leaves, reject


class WindowSet:
    """Every window of every level, flattened, with gather offsets into one integral buffer."""

    def __init__(self, levels):
        buffers = []
        self.levels = []
        base = []
        row_stride = []
        plane_stride = []
        level_index = []
        column = []
        row = []
        offset = 0
        for level, cells in enumerate(levels):
            channel_count, height, width = cells.shape
            columns = window_span(width, WINDOW_WIDTH) if height >= WINDOW_HEIGHT else 0
            rows = window_span(height, WINDOW_HEIGHT) if width >= WINDOW_WIDTH else 0
            self.levels.append((columns, rows))
            integrals = np.stack([integral(cells[c]) for c in range(channel_count)])
            buffers.append(integrals.reshape(-1))
            if columns and rows:
                jj, ii = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
                stride = width + 1
                base.append(offset + 2 * jj.reshape(-1) * stride + 2 * ii.reshape(-1))
                row_stride.append(np.full(columns * rows, stride))
                plane_stride.append(np.full(columns * rows, (height + 1) * stride))
                level_index.append(np.full(columns * rows, level))
                column.append(ii.reshape(-1))
                row.append(jj.reshape(-1))
            offset += integrals.size
        self.buffer = np.concatenate(buffers)
        self.base = np.concatenate(base) if base else np.zeros(0, dtype=np.int64)
        self.row_stride = np.concatenate(row_stride) if base else np.zeros(0, dtype=np.int64)
        self.plane_stride = np.concatenate(plane_stride) if base else np.zeros(0, dtype=np.int64)
        self.level = np.concatenate(level_index) if base else np.zeros(0, dtype=np.int64)
        self.column = np.concatenate(column) if base else np.zeros(0, dtype=np.int64)
        self.row = np.concatenate(row) if base else np.zeros(0, dtype=np.int64)

    def __len__(self):
        return len(self.base)

    def node_test(self, active, node):
        channel, x0, x1, y0, y1, threshold = (node[..., k] for k in range(6))
        origin = self.base[active] + channel * self.plane_stride[active]
        stride = self.row_stride[active]
        top = origin + y0 * stride
        bottom = origin + y1 * stride
        buffer = self.buffer
        total = buffer[bottom + x1] - buffer[top + x1] - buffer[bottom + x0] + buffer[top + x0]
        return total >= threshold


def evaluate(pyramid, descriptors, tree_count, detect_threshold):
    tree_count = int(tree_count)
    if not 0 <= tree_count <= min(MAX_TREES, len(descriptors)):
        raise ValueError(f"tree count {tree_count} is outside 0 to {min(MAX_TREES, len(descriptors))}")
    windows = WindowSet(pyramid)
    nodes, leaves, reject = tree_arrays(descriptors[:tree_count])
    score = np.zeros(len(windows), dtype=np.int64)
    evaluated = np.zeros(len(windows), dtype=np.int64)
    active = np.arange(len(windows))

    # run the cascade tree by tree over the surviving windows
    for k in range(tree_count):
        if active.size == 0:
            break
        root = windows.node_test(active, nodes[k, 0])
        child = windows.node_test(active, np.where(root[:, None], nodes[k, 2], nodes[k, 1]))
        score[active] += leaves[k][2 * root + child]
        evaluated[active] += 1
        active = active[score[active] >= reject[k]]

    # collect the hits
    passed = active[score[active] >= detect_threshold]
    hits = [(int(score[w]), int(windows.level[w]), int(windows.column[w]), int(windows.row[w])) for w in passed]

    # report the trees of each window per level
    per_level = []
    start = 0
    for columns, rows in windows.levels:
        per_level.append(evaluated[start:start + columns * rows].reshape(rows, columns) if columns * rows
                         else np.zeros((rows, columns), dtype=np.int64))
        start += columns * rows
    return hits, per_level
