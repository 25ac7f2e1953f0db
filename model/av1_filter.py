BIT_DEPTH = 10
DEPTH_SHIFT = BIT_DEPTH - 8
COEFF_SHIFT = BIT_DEPTH - 8

# SIZE CODES

LUMA_FILTER_SIZE = {1: 4, 2: 8, 3: 16}
CHROMA_FILTER_SIZE = {1: 4, 2: 8}

# CDEF TABLES

CDEF_DIRECTIONS = (
    ((-1, 1), (-2, 2)),
    ((0, 1), (-1, 2)),
    ((0, 1), (0, 2)),
    ((0, 1), (1, 2)),
    ((1, 1), (2, 2)),
    ((1, 0), (2, 1)),
    ((1, 0), (2, 0)),
    ((1, 0), (2, -1)),
)

CDEF_PRI_TAPS = ((4, 2), (3, 3))
CDEF_SEC_TAPS = ((2, 1), (2, 1))
DIV_TABLE = (0, 840, 420, 280, 210, 168, 140, 120, 105)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def floor_log2(value):
    return value.bit_length() - 1


# DEBLOCKING

def filter_size_of(size, luma):
    """filterSize of section 7.14.3 for a record size code, or 0 for no filtering."""
    table = LUMA_FILTER_SIZE if luma else CHROMA_FILTER_SIZE
    return table.get(size, 0)


def edge_limits(level, sharpness):
    """limit, blimit and thresh of section 7.14.4, before the bit depth shift."""
    if sharpness > 4:
        shift = 2
    elif sharpness > 0:
        shift = 1
    else:
        shift = 0

    if sharpness > 0:
        limit = clip3(1, 9 - sharpness, level >> shift)
    else:
        limit = max(1, level >> shift)

    blimit = 2 * (level + 2) + limit
    thresh = level >> 4
    return limit, blimit, thresh


def classify_edge(line, level, size, sharpness, luma):
    """Filter chosen for one line across an edge (sections 7.14.6.1 and 7.14.6.2).

    Returns (path, hev) with path one of 'off', 'masked', 'narrow', 'wide8',
    'wide16' ('wide8' is the 6-tap filter on chroma).
    """
    filter_size = filter_size_of(size, luma)
    if level == 0 or filter_size == 0:
        return 'off', False

    limit, blimit, thresh = edge_limits(level, sharpness)
    limit_bd = limit << DEPTH_SHIFT
    blimit_bd = blimit << DEPTH_SHIFT
    thresh_bd = thresh << DEPTH_SHIFT
    flat_bd = 1 << DEPTH_SHIFT

    p = [line[6 - i] for i in range(7)]
    q = [line[7 + i] for i in range(7)]

    if filter_size == 4:
        filter_length = 4
    elif not luma:
        filter_length = 6
    elif filter_size == 8:
        filter_length = 8
    else:
        filter_length = 16

    # high edge variance
    hev = abs(p[1] - p[0]) > thresh_bd or abs(q[1] - q[0]) > thresh_bd

    # filter mask
    over = abs(p[1] - p[0]) > limit_bd or abs(q[1] - q[0]) > limit_bd
    over = over or abs(p[0] - q[0]) * 2 + abs(p[1] - q[1]) // 2 > blimit_bd
    if filter_length >= 6:
        over = over or abs(p[2] - p[1]) > limit_bd or abs(q[2] - q[1]) > limit_bd
    if filter_length >= 8:
        over = over or abs(p[3] - p[2]) > limit_bd or abs(q[3] - q[2]) > limit_bd
    if over:
        return 'masked', hev

    # flat masks
    flat = False
    if filter_size >= 8:
        reach = 4 if filter_length >= 8 else 3
        flat = all(abs(p[i] - p[0]) <= flat_bd and abs(q[i] - q[0]) <= flat_bd
                   for i in range(1, reach))
    flat2 = False
    if filter_size >= 16:
        flat2 = all(abs(p[i] - p[0]) <= flat_bd and abs(q[i] - q[0]) <= flat_bd
                    for i in range(4, 7))

    if filter_size == 4 or not flat:
        return 'narrow', hev
    if filter_size == 8 or not flat2:
        return 'wide8', hev
    return 'wide16', hev


def narrow_filter(line, hev):
    """Narrow filter process, section 7.14.6.3."""
    half = 1 << (BIT_DEPTH - 1)
    offset = 0x80 << DEPTH_SHIFT

    def clamp(value):
        return clip3(-half, half - 1, value)

    out = list(line)
    ps1 = line[5] - offset
    ps0 = line[6] - offset
    qs0 = line[7] - offset
    qs1 = line[8] - offset

    base = clamp(ps1 - qs1) if hev else 0
    base = clamp(base + 3 * (qs0 - ps0))
    filter1 = clamp(base + 4) >> 3
    filter2 = clamp(base + 3) >> 3
    out[7] = clamp(qs0 - filter1) + offset
    out[6] = clamp(ps0 + filter2) + offset

    if not hev:
        outer = (filter1 + 1) >> 1
        out[8] = clamp(qs1 - outer) + offset
        out[5] = clamp(ps1 + outer) + offset
    return out


def wide_filter(line, log2_size, luma):
    """Wide filter process, section 7.14.6.4."""
    if log2_size == 4:
        taps = 6
    elif luma:
        taps = 3
    else:
        taps = 2
    double_taps = 0 if (log2_size == 3 and luma) else 1

    out = list(line)
    for i in range(-taps, taps):
        total = 0
        for j in range(-taps, taps + 1):
            position = clip3(-(taps + 1), taps, i + j)
            weight = 2 if abs(j) <= double_taps else 1
            total += line[7 + position] * weight
        out[7 + i] = (total + (1 << (log2_size - 1))) >> log2_size
    return out


def filter_edge(line, level, size, sharpness, luma):
    """Deblock one line across an edge (section 7.14.6).

    line holds 14 samples p6..p0, q0..q6 (line[6] = p0, line[7] = q0). size is
    the record code (luma 1: 4-tap, 2: 8-tap, 3: 14-tap; chroma 1: 4-tap,
    2: 6-tap); size 0, chroma size 3 and level 0 leave the line unchanged.
    """
    path, hev = classify_edge(line, level, size, sharpness, luma)
    if path == 'narrow':
        return narrow_filter(line, hev)
    if path == 'wide8':
        return wide_filter(line, 3, luma)
    if path == 'wide16':
        return wide_filter(line, 4, luma)
    return list(line)


# CDEF

def cdef_direction(block):
    """Direction search of section 7.15.2 on 8 rows of 8 deblocked luma samples.

    Returns (dir, var).
    """
    partial = [[0] * 15 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            x = (block[i][j] >> DEPTH_SHIFT) - 128
            partial[0][i + j] += x
            partial[1][i + j // 2] += x
            partial[2][i] += x
            partial[3][3 + i - j // 2] += x
            partial[4][7 + i - j] += x
            partial[5][3 - i // 2 + j] += x
            partial[6][j] += x
            partial[7][i // 2 + j] += x

    cost = [0] * 8
    for i in range(8):
        cost[2] += partial[2][i] * partial[2][i]
        cost[6] += partial[6][i] * partial[6][i]
    cost[2] *= DIV_TABLE[8]
    cost[6] *= DIV_TABLE[8]

    for i in range(7):
        cost[0] += (partial[0][i] ** 2 + partial[0][14 - i] ** 2) * DIV_TABLE[i + 1]
        cost[4] += (partial[4][i] ** 2 + partial[4][14 - i] ** 2) * DIV_TABLE[i + 1]
    cost[0] += partial[0][7] ** 2 * DIV_TABLE[8]
    cost[4] += partial[4][7] ** 2 * DIV_TABLE[8]

    for i in (1, 3, 5, 7):
        for j in range(5):
            cost[i] += partial[i][3 + j] ** 2
        cost[i] *= DIV_TABLE[8]
        for j in range(3):
            cost[i] += (partial[i][j] ** 2 + partial[i][10 - j] ** 2) * DIV_TABLE[2 * j + 2]

    best_cost = 0
    direction = 0
    for i in range(8):
        if cost[i] > best_cost:
            best_cost = cost[i]
            direction = i
    variance = (best_cost - cost[(direction + 4) & 7]) >> 10
    return direction, variance


def adjust_strength(pri_strength, var):
    """Luma primary strength after the variance step of section 7.15.1.

    pri_strength is the scaled strength (cdef_y_pri_strength << 2); the result
    is the one that cdef_pixel takes.
    """
    if var == 0:
        return 0
    var_strength = min(floor_log2(var >> 6), 12) if (var >> 6) else 0
    return (pri_strength * (4 + var_strength) + 8) >> 4


def constrain(diff, threshold, damping):
    """constrain() of section 7.15.3."""
    if not threshold:
        return 0
    damping_adjust = max(0, damping - floor_log2(threshold))
    magnitude = clip3(0, abs(diff), threshold - (abs(diff) >> damping_adjust))
    return -magnitude if diff < 0 else magnitude


def cdef_pixel(center, pri_taps, pri_avail, sec_taps, sec_avail,
               pri_strength, sec_strength, damping):
    """One output sample of the CDEF filter process, section 7.15.3.

    pri_taps[0..3]: +offset k=0, -offset k=0, +offset k=1, -offset k=1 along
    dir. sec_taps[0..3] are the same four along (dir + 2) & 7 and
    sec_taps[4..7] along (dir - 2) & 7. A tap whose avail flag is 0 is left
    out of the sum and of the clipping range. pri_strength is the final
    strength (scaled, and adjusted for luma), sec_strength 0, 4, 8 or 16.
    """
    tap_set = (pri_strength >> COEFF_SHIFT) & 1
    total = 0
    highest = center
    lowest = center

    for n in range(4):
        if pri_avail[n]:
            value = pri_taps[n]
            total += CDEF_PRI_TAPS[tap_set][n >> 1] * constrain(value - center, pri_strength, damping)
            highest = max(highest, value)
            lowest = min(lowest, value)

    for n in range(8):
        if sec_avail[n]:
            value = sec_taps[n]
            total += CDEF_SEC_TAPS[tap_set][(n >> 1) & 1] * constrain(value - center, sec_strength, damping)
            highest = max(highest, value)
            lowest = min(lowest, value)

    rounded = (8 + total - (1 if total < 0 else 0)) >> 4
    return clip3(lowest, highest, center + rounded)


def cdef_clips(center, pri_taps, pri_avail, sec_taps, sec_avail,
               pri_strength, sec_strength, damping):
    """True when the min/max clamp of cdef_pixel changes its result."""
    tap_set = (pri_strength >> COEFF_SHIFT) & 1
    total = 0
    for n in range(4):
        if pri_avail[n]:
            total += CDEF_PRI_TAPS[tap_set][n >> 1] * constrain(pri_taps[n] - center, pri_strength, damping)
    for n in range(8):
        if sec_avail[n]:
            total += CDEF_SEC_TAPS[tap_set][(n >> 1) & 1] * constrain(sec_taps[n] - center, sec_strength, damping)
    unclipped = center + ((8 + total - (1 if total < 0 else 0)) >> 4)
    return unclipped != cdef_pixel(center, pri_taps, pri_avail, sec_taps, sec_avail,
                                   pri_strength, sec_strength, damping)
