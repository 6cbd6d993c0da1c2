"""Pyramids and tree models for the core testbench."""

import numpy as np

RATIOS = [(1, 1), (17, 20), (7, 10), (3, 5), (1, 2), (2, 5), (7, 20), (3, 10), (1, 4), (1, 5), (3, 20)]
CHANNELS = 10
SLOT_WORDS = 0x0B0000
NEVER_REJECT = -(1 << 26)


def levels(width, height):
    """Return (cells_x, cells_y, windows_x, windows_y, strips) for every level."""
    table = []
    for p, q in RATIOS:
        cells_x = width // 2 * p // q
        cells_y = height // 2 * p // q
        windows_x = (cells_x - 12) // 2 + 1 if cells_x >= 12 else 0
        windows_y = (cells_y - 24) // 2 + 1 if cells_y >= 24 else 0
        if windows_y == 0:
            windows_x = 0
        strips = -(-windows_x // 11) if windows_x else 0
        table.append((cells_x, cells_y, windows_x, windows_y, strips))
    return table


def plane_bases(width, height):
    """Return the word offset of every plane within a slot."""
    bases = {}
    base = 0
    for level, (cells_x, cells_y, _, _, _) in enumerate(levels(width, height)):
        words = (-(-(cells_x * cells_y // 4) // 512) | 1) * 512
        for channel in range(CHANNELS):
            bases[level, channel] = base
            base += words
    return bases


def random_pyramid(width, height, rng):
    return [rng.integers(0, 256, size=(CHANNELS, cy, cx), dtype=np.uint8)
            for cx, cy, _, _, _ in levels(width, height)]


def random_trees(count, rng):
    """Draw legal trees with random nodes, leaves and never-rejecting thresholds."""
    trees = {}
    x0 = rng.integers(0, 13, size=(count, 3))
    x1 = np.minimum(12, x0 + rng.integers(0, 13, size=(count, 3)))
    y0 = rng.integers(0, 25, size=(count, 3))
    y1 = np.minimum(24, y0 + rng.integers(0, 25, size=(count, 3)))
    area = (x1 - x0) * (y1 - y0)
    trees['channel'] = rng.integers(0, CHANNELS, size=(count, 3))
    trees['x0'], trees['x1'], trees['y0'], trees['y1'] = x0, x1, y0, y1
    trees['threshold'] = (area * rng.integers(40, 216, size=(count, 3))).astype(np.int64)
    trees['leaf'] = rng.integers(-2000, 2001, size=(count, 4))
    trees['reject'] = np.full(count, NEVER_REJECT, dtype=np.int64)
    return trees


def descriptor(trees, k):
    """Pack tree k into its 208-bit descriptor."""
    value = 0
    for node in range(3):
        field = (int(trees['channel'][k, node]) | int(trees['x0'][k, node]) << 4
                 | int(trees['x1'][k, node]) << 8 | int(trees['y0'][k, node]) << 12
                 | int(trees['y1'][k, node]) << 17 | int(trees['threshold'][k, node]) << 22)
        value |= field << (39 * node)
    for leaf in range(4):
        value |= (int(trees['leaf'][k, leaf]) & 0xFFFF) << (117 + 16 * leaf)
    value |= (int(trees['reject'][k]) & ((1 << 27) - 1)) << 181
    return value


def model_hex(trees):
    return '\n'.join('%052x' % descriptor(trees, k) for k in range(len(trees['reject']))) + '\n'


class Windows:
    """All windows of a frame with their integral images."""

    def __init__(self, pyramid, width, height):
        self.parts = []
        for level, (cells, geometry) in enumerate(zip(pyramid, levels(width, height))):
            windows_x, windows_y = geometry[2], geometry[3]
            if windows_x == 0:
                continue
            integral = np.zeros((CHANNELS, cells.shape[1] + 1, cells.shape[2] + 1), dtype=np.int64)
            integral[:, 1:, 1:] = cells.astype(np.int64).cumsum(1).cumsum(2)
            j, i = np.meshgrid(np.arange(windows_y), np.arange(windows_x), indexing='ij')
            self.parts.append((level, integral, i.reshape(-1), j.reshape(-1)))
        self.level = np.concatenate([np.full(p[2].size, p[0]) for p in self.parts])
        self.column = np.concatenate([p[2] for p in self.parts])
        self.row = np.concatenate([p[3] for p in self.parts])
        self.count = self.level.size

    def node_test(self, trees, k, node, select):
        """Test one node of tree k on the selected windows (indices into the frame's windows)."""
        result = np.zeros(select.size, dtype=bool)
        offset = 0
        channel = trees['channel'][k, node]
        x0, x1 = trees['x0'][k, node], trees['x1'][k, node]
        y0, y1 = trees['y0'][k, node], trees['y1'][k, node]
        for _, integral, columns, rows in self.parts:
            inside = (select >= offset) & (select < offset + columns.size)
            local = select[inside] - offset
            ii, jj = 2 * columns[local], 2 * rows[local]
            plane = integral[channel]
            total = (plane[jj + y1, ii + x1] - plane[jj + y0, ii + x1]
                     - plane[jj + y1, ii + x0] + plane[jj + y0, ii + x0])
            result[inside] = total >= trees['threshold'][k, node]
            offset += columns.size
        return result

    def leaves(self, trees, k, select):
        root = self.node_test(trees, k, 0, select)
        child = np.where(root, self.node_test(trees, k, 2, select), self.node_test(trees, k, 1, select))
        return trees['leaf'][k][2 * root.astype(int) + child.astype(int)]


def shape_rejects(pyramid, trees, tree_count, width, height, mean_trees, rng):
    """Set reject values so that the live windows decay geometrically to the given mean tree count."""
    windows = Windows(pyramid, width, height)
    score = np.zeros(windows.count, dtype=np.int64)
    alive = np.arange(windows.count)
    wanted = 0.0
    rejected = 0
    for k in range(tree_count):
        if alive.size == 0:
            trees['reject'][k] = NEVER_REJECT
            continue
        score[alive] += windows.leaves(trees, k, alive)
        live = np.sort(score[alive])
        wanted += live.size / mean_trees
        target = wanted - rejected

        # Pick the cut whose reject count is nearest the running target, ties in scores included
        candidates = np.unique(np.concatenate([live, live + 1]))
        counts = np.searchsorted(live, candidates, side='left')
        best = int(np.argmin(np.abs(counts - target)))
        trees['reject'][k] = candidates[best] if counts[best] > 0 else NEVER_REJECT
        survivors = alive[score[alive] >= trees['reject'][k]]
        rejected += alive.size - survivors.size
        alive = survivors
    return trees


def mark_windows(pyramid, trees, width, height, selected, tree_count):
    """Make the selected windows run every tree and all others reject at tree 0."""
    marker = CHANNELS - 1
    offset = 0
    for level, (_, _, windows_x, windows_y, _) in enumerate(levels(width, height)):
        if windows_x == 0:
            continue
        for j in range(windows_y):
            pyramid[level][marker, 2 * j, 0:2 * windows_x:2] = 0
        for w in selected:
            if offset <= w < offset + windows_x * windows_y:
                local = w - offset
                pyramid[level][marker, 2 * (local // windows_x), 2 * (local % windows_x)] = 255
        offset += windows_x * windows_y
    trees['channel'][0, 0] = marker
    trees['x0'][0, 0], trees['x1'][0, 0], trees['y0'][0, 0], trees['y1'][0, 0] = 0, 1, 0, 1
    trees['threshold'][0, 0] = 128
    trees['leaf'][0] = [-1000, -1000, 1000, 1000]
    trees['reject'][:] = NEVER_REJECT
    trees['reject'][0] = 0
    trees['leaf'][1:tree_count] = np.clip(trees['leaf'][1:tree_count], -400, 400)
    return pyramid, trees
