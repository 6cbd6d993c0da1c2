# Group band integrals

import numpy as np

from .. import pyramid, trees

GROUP_STRIPS = 3
MODULUS = 1 << trees.INTEGRAL_BITS


def group_span(plane_width, group):
    first = GROUP_STRIPS * pyramid.STRIP_STEP * group
    last = min(first + (GROUP_STRIPS - 1) * pyramid.STRIP_STEP + pyramid.STRIP_WIDTH, plane_width)
    return first, last


def group_bands(plane, group, start_row):
    # Take one integral over the group and subtract its value at each strip's left edge.
    cells = np.asarray(plane, dtype=np.int64)
    first, last = group_span(cells.shape[1], group)
    whole = trees.integral(cells[start_row:, first:last]) % MODULUS
    bands = []
    for k in range(GROUP_STRIPS):
        offset = k * pyramid.STRIP_STEP
        if first + offset >= last:
            break
        width = min(pyramid.STRIP_WIDTH, last - first - offset)
        bands.append((whole[:, offset:offset + width + 1] - whole[:, offset:offset + 1]) % MODULUS)
    return bands
