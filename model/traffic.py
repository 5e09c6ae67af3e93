# ==========================================================================
# traffic.py
# Syntax-shaped HEVC and AV1 residual traffic
# ==========================================================================

import math

from drawknife_model import AV1, BYPASS, HEVC, descriptor

# Each generator returns a list of bins and symbols as (kind, logical context,
# value). The logical context is mapped to a context number by a lane mapping.


# --------------------------------------------------------------------------
# Logical AV1 contexts
# --------------------------------------------------------------------------

# Per plane type: coeff_base (16 used by square 2-D transforms), coeff_br,
# coeff_base_eob, eob_extra and dc_sign. Then eob_pt by size and plane type,
# then all_zero.
AV1_PLANE_CONTEXTS = 53
AV1_COEFF_BASE = 0
AV1_COEFF_BR = 16
AV1_COEFF_BASE_EOB = 37
AV1_EOB_EXTRA = 41
AV1_DC_SIGN = 50
AV1_EOB_PT = 106
AV1_ALL_ZERO = 114
AV1_LOGICAL_CONTEXTS = 119

AV1_SYMBOLS = [2] * AV1_LOGICAL_CONTEXTS
for plane in range(2):
    for offset in range(AV1_COEFF_BASE, AV1_COEFF_BASE_EOB):
        AV1_SYMBOLS[plane * AV1_PLANE_CONTEXTS + offset] = 4
    for offset in range(AV1_COEFF_BASE_EOB, AV1_EOB_EXTRA):
        AV1_SYMBOLS[plane * AV1_PLANE_CONTEXTS + offset] = 3
for size_index in range(4):
    for plane in range(2):
        AV1_SYMBOLS[AV1_EOB_PT + 2 * size_index + plane] = 5 + 2 * size_index

# Coeff_Base_Ctx_Offset of square transforms with offset 21 packed down to
# 11, because offsets 11 and 16 are only used by rectangular ones.
COEFF_BASE_CTX_OFFSET = [
    [0, 1, 6, 6, 11],
    [1, 6, 6, 11, 11],
    [6, 6, 11, 11, 11],
    [6, 11, 11, 11, 11],
    [11, 11, 11, 11, 11],
]


# --------------------------------------------------------------------------
# Logical HEVC contexts
# --------------------------------------------------------------------------

HEVC_CODED_SUB_BLOCK = 0
HEVC_SIG_COEFF = 4
HEVC_GREATER1 = 46
HEVC_GREATER2 = 70
HEVC_LAST_X = 76
HEVC_LAST_Y = 94
HEVC_LOGICAL_CONTEXTS = 112

SIG_CTX_4X4 = [0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8]
LAST_GROUP_MIN = [0, 1, 2, 3, 4, 6, 8, 12, 16, 24]


# --------------------------------------------------------------------------
# Lane mappings
# --------------------------------------------------------------------------

def av1_context(logical, lane):
    """Places logical AV1 context j in banks 2 lane and 2 lane + 1."""
    return ((logical >> 1) << 3) | (2 * lane + (logical & 1))


def hevc_context(logical, lane):
    """Places logical HEVC context j in bank lane."""
    return (logical << 2) | lane


def to_descriptors(items, lane):
    words = []
    for kind, logical, value in items:
        if kind == AV1:
            words.append(descriptor(AV1, av1_context(logical, lane), value))
        elif kind == HEVC:
            words.append(descriptor(HEVC, hevc_context(logical, lane), value))
        else:
            words.append(descriptor(BYPASS, 0, value))
    return words


# --------------------------------------------------------------------------
# Coefficients and scans
# --------------------------------------------------------------------------

def coefficients(rng, size, activity):
    """Quantized levels with energy falling off from DC; never all zero."""
    spread = activity * math.sqrt(size / 4)
    while True:
        levels = [[0] * size for _ in range(size)]
        for row in range(size):
            for column in range(size):
                distance = row + column
                if rng.random() < 0.85 * math.exp(-distance / spread):
                    level = 1
                    keep = 0.55 * math.exp(-distance / (spread + 1)) + 0.08
                    while rng.random() < keep and level < 40:
                        level += 1
                    if distance == 0 and rng.random() < 0.04:
                        level += rng.randrange(10, 200)
                    levels[row][column] = level
        if any(any(row) for row in levels):
            return levels


def zigzag_scan(size):
    order = []
    for diagonal in range(2 * size - 1):
        cells = [(row, diagonal - row) for row in range(size) if 0 <= diagonal - row < size]
        order.extend(cells if diagonal % 2 else cells[::-1])
    return order


def up_right_scan(size):
    """Up-right diagonal scan of ITU-T H.265 section 6.5.3, as (x, y)."""
    order = []
    for diagonal in range(2 * size - 1):
        for y in range(min(diagonal, size - 1), -1, -1):
            x = diagonal - y
            if x < size:
                order.append((x, y))
    return order


def golomb_bins(value):
    length = (value + 1).bit_length()
    return 2 * length - 1


# --------------------------------------------------------------------------
# AV1 transform block (coefficient syntax)
# --------------------------------------------------------------------------

def av1_transform_block(rng, size, plane, all_zero=False, activity=1.0):
    size_index = {4: 0, 8: 1, 16: 2, 32: 3}[size]
    items = []
    zero_context = AV1_ALL_ZERO + (4 if plane else size_index)
    items.append((AV1, zero_context, int(all_zero)))
    if all_zero:
        return items

    levels = coefficients(rng, size, activity)
    scan = zigzag_scan(size)
    area = size * size
    eob = max(c for c, (row, column) in enumerate(scan) if levels[row][column]) + 1
    plane_base = plane * AV1_PLANE_CONTEXTS

    # end of block
    eob_pt = (eob - 1).bit_length() + 1
    items.append((AV1, AV1_EOB_PT + 2 * size_index + plane, eob_pt - 1))
    if eob_pt >= 3:
        shift = eob_pt - 3
        offset = eob - ((1 << (eob_pt - 2)) + 1)
        items.append((AV1, plane_base + AV1_EOB_EXTRA + shift, (offset >> shift) & 1))
        for bit in range(shift - 1, -1, -1):
            items.append((BYPASS, None, (offset >> bit) & 1))

    def level_at(row, column):
        if row < size and column < size:
            return levels[row][column]
        return 0

    # base levels and ranges, reverse scan
    for c in range(eob - 1, -1, -1):
        row, column = scan[c]
        level = levels[row][column]
        if c == eob - 1:
            if c == 0:
                context = 0
            elif c <= area // 8:
                context = 1
            elif c <= area // 4:
                context = 2
            else:
                context = 3
            items.append((AV1, plane_base + AV1_COEFF_BASE_EOB + context, min(level, 3) - 1))
        else:
            if row == 0 and column == 0:
                context = 0
            else:
                magnitude = sum(min(level_at(row + dr, column + dc), 3)
                                for dr, dc in ((0, 1), (1, 0), (1, 1), (0, 2), (2, 0)))
                context = (min((magnitude + 1) >> 1, 4)
                           + COEFF_BASE_CTX_OFFSET[min(row, 4)][min(column, 4)])
            items.append((AV1, plane_base + AV1_COEFF_BASE + context, min(level, 3)))
        if level > 2:
            magnitude = sum(min(level_at(row + dr, column + dc), 15)
                            for dr, dc in ((0, 1), (1, 0), (1, 1)))
            magnitude = min((magnitude + 1) >> 1, 6)
            if row == 0 and column == 0:
                context = magnitude
            elif row < 2 and column < 2:
                context = magnitude + 7
            else:
                context = magnitude + 14
            remaining = level - 3
            for _ in range(4):
                increment = min(remaining, 3)
                remaining -= increment
                items.append((AV1, plane_base + AV1_COEFF_BR + context, increment))
                if increment < 3:
                    break

    # signs and Golomb remainders, forward scan
    for c in range(eob):
        row, column = scan[c]
        level = levels[row][column]
        if level == 0:
            continue
        if c == 0:
            items.append((AV1, plane_base + AV1_DC_SIGN + rng.choice((0, 0, 1, 2)),
                          rng.randrange(2)))
        else:
            items.append((BYPASS, None, rng.randrange(2)))
        if level > 14:
            for _ in range(golomb_bins(level - 15)):
                items.append((BYPASS, None, rng.randrange(2)))
    return items


def av1_candidate(rng):
    """One block: a luma transform block and usually two chroma blocks."""
    size = rng.choices((4, 8, 16, 32), weights=(45, 33, 16, 6))[0]
    activity = rng.choice((0.4, 0.6, 0.9, 1.3))
    items = av1_transform_block(rng, size, 0, rng.random() < 0.1, activity)
    if rng.random() < 0.7:
        chroma = max(4, size // 2)
        for _ in range(2):
            items += av1_transform_block(rng, chroma, 1, rng.random() < 0.45, activity * 0.7)
    return items


# --------------------------------------------------------------------------
# HEVC transform unit (residual_coding)
# --------------------------------------------------------------------------

def hevc_last_prefix(position):
    if position < 4:
        return position, 0, 0
    prefix = 4
    while prefix + 1 < len(LAST_GROUP_MIN) and LAST_GROUP_MIN[prefix + 1] <= position:
        prefix += 1
    suffix_bits = (prefix >> 1) - 1
    return prefix, position - LAST_GROUP_MIN[prefix], suffix_bits


def hevc_remaining_bins(value, rice):
    if (value >> rice) < 4:
        return (value >> rice) + 1 + rice
    value -= 4 << rice
    order = rice + 1
    bins = 4
    while value >= (1 << order):
        value -= 1 << order
        order += 1
        bins += 1
    return bins + 1 + order


def hevc_transform_unit(rng, log2_size, chroma, activity=1.0):
    size = 1 << log2_size
    levels = coefficients(rng, size, activity)
    items = []
    colour = 1 if chroma else 0

    block_scan = up_right_scan(4)
    sub_scan = up_right_scan(size // 4)
    full_scan = [(4 * xs + x, 4 * ys + y) for xs, ys in sub_scan for x, y in block_scan]
    last = max(index for index, (x, y) in enumerate(full_scan) if levels[y][x])
    last_x, last_y = full_scan[last]
    last_sub_block, last_position = divmod(last, 16)

    # last significant coefficient
    if chroma:
        offset, shift = 15, log2_size - 2
    else:
        offset, shift = 3 * (log2_size - 2) + ((log2_size - 1) >> 2), (log2_size + 1) >> 2
    largest = (log2_size << 1) - 1
    suffixes = []
    for base, position in ((HEVC_LAST_X, last_x), (HEVC_LAST_Y, last_y)):
        prefix, suffix, suffix_bits = hevc_last_prefix(position)
        for index in range(prefix):
            items.append((HEVC, base + offset + (index >> shift), 1))
        if prefix < largest:
            items.append((HEVC, base + offset + (prefix >> shift), 0))
        suffixes.append((suffix, suffix_bits))
    for suffix, suffix_bits in suffixes:
        for bit in range(suffix_bits - 1, -1, -1):
            items.append((BYPASS, None, (suffix >> bit) & 1))

    # sub-blocks, reverse scan
    coded = {}
    greater1_state = None
    for i in range(last_sub_block, -1, -1):
        xs, ys = sub_scan[i]
        cells = [(4 * xs + x, 4 * ys + y) for x, y in block_scan]
        nonzero = any(levels[y][x] for x, y in cells)
        right = coded.get((xs + 1, ys), 0)
        below = coded.get((xs, ys + 1), 0)
        infer_dc = False
        if 0 < i < last_sub_block:
            items.append((HEVC, HEVC_CODED_SUB_BLOCK + min(right + below, 1) + 2 * colour,
                          int(nonzero)))
            coded[(xs, ys)] = int(nonzero)
            infer_dc = True
        else:
            coded[(xs, ys)] = 1
        if not coded[(xs, ys)]:
            continue

        start = last_position - 1 if i == last_sub_block else 15
        significant = [last_position] if i == last_sub_block else []
        for n in range(start, -1, -1):
            x, y = cells[n]
            if n == 0 and infer_dc:
                significant.append(n)
                continue
            flag = int(levels[y][x] != 0)
            if log2_size == 2:
                context = SIG_CTX_4X4[(y << 2) + x]
            elif x == 0 and y == 0:
                context = 0
            else:
                xp, yp = x & 3, y & 3
                previous = right + 2 * below
                if previous == 0:
                    context = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
                elif previous == 1:
                    context = 2 if yp == 0 else 1 if yp == 1 else 0
                elif previous == 2:
                    context = 2 if xp == 0 else 1 if xp == 1 else 0
                else:
                    context = 2
                if not chroma:
                    if xs or ys:
                        context += 3
                    context += 9 if log2_size == 3 else 21
                else:
                    context += 9 if log2_size == 3 else 12
            items.append((HEVC, HEVC_SIG_COEFF + context + (27 if chroma else 0), flag))
            if flag:
                significant.append(n)
                infer_dc = False

        # greater1 and greater2 flags
        context_set = 0 if (i == 0 or chroma) else 2
        if greater1_state == 0:
            context_set += 1
        greater1_context = 1
        greater2_index = None
        coded_flags = {}
        for k, n in enumerate(significant[:8]):
            x, y = cells[n]
            flag = int(levels[y][x] > 1)
            items.append((HEVC, HEVC_GREATER1 + 4 * context_set + min(3, greater1_context)
                          + (16 if chroma else 0), flag))
            coded_flags[k] = flag
            if greater1_context > 0:
                greater1_context = 0 if flag else greater1_context + 1
            if flag and greater2_index is None:
                greater2_index = k
        if significant:
            greater1_state = greater1_context
        if greater2_index is not None:
            x, y = cells[significant[greater2_index]]
            items.append((HEVC, HEVC_GREATER2 + context_set + (4 if chroma else 0),
                          int(levels[y][x] > 2)))

        # signs and remaining levels
        for _ in significant:
            items.append((BYPASS, None, rng.randrange(2)))
        rice = 0
        for k, n in enumerate(significant):
            x, y = cells[n]
            level = levels[y][x]
            if k >= 8:
                base_level = 1
            elif k == greater2_index:
                if level < 3:
                    continue
                base_level = 3
            elif coded_flags[k]:
                base_level = 2
            else:
                continue
            remaining = level - base_level
            for _ in range(hevc_remaining_bins(remaining, rice)):
                items.append((BYPASS, None, rng.randrange(2)))
            if level > 3 * (1 << rice):
                rice = min(rice + 1, 4)
    return items


def hevc_candidate(rng):
    """One coding unit: a luma transform unit and sometimes two chroma units."""
    log2_size = rng.choices((2, 3, 4, 5), weights=(45, 33, 16, 6))[0]
    activity = rng.choice((0.4, 0.6, 0.9, 1.3))
    items = hevc_transform_unit(rng, log2_size, False, activity)
    if log2_size > 2 and rng.random() < 0.5:
        for _ in range(2):
            if rng.random() < 0.6:
                items += hevc_transform_unit(rng, log2_size - 1, True, activity * 0.7)
    return items
