from av1_filter import (CDEF_DIRECTIONS, adjust_strength, cdef_clips,
                        cdef_direction, cdef_pixel, classify_edge, filter_edge)

LUMA_SPAN = 24
CHROMA_SPAN = 12
LUMA_BASE = 8
CHROMA_BASE = 4

# RECORD LAYOUT

LUMA_VERTICAL = 0
LUMA_HORIZONTAL = 18
CB_VERTICAL = 30
CB_HORIZONTAL = 36
CR_VERTICAL = 42
CR_HORIZONTAL = 48
CDEF_BYTE = 54
CDEF_BIT = 8 * CDEF_BYTE


def pack_record(edge_bytes, skip, y_pri, y_sec, uv_pri, uv_sec):
    """Record as a 512-bit int from the 54 edge bytes and the CDEF field."""
    assert len(edge_bytes) == CDEF_BYTE
    value = 0
    for index, byte in enumerate(edge_bytes):
        value |= (byte & 0xFF) << (8 * index)
    cdef = (skip & 1) | (y_pri & 15) << 1 | (y_sec & 3) << 5 | (uv_pri & 15) << 7 | (uv_sec & 3) << 11
    return value | cdef << CDEF_BIT


def unpack_record(record):
    """(edge_bytes, skip, y_pri, y_sec, uv_pri, uv_sec) of a 512-bit record."""
    edge_bytes = [(record >> (8 * index)) & 0xFF for index in range(CDEF_BYTE)]
    cdef = (record >> CDEF_BIT) & 0xFFFF
    return (edge_bytes, cdef & 1, (cdef >> 1) & 15, (cdef >> 5) & 3,
            (cdef >> 7) & 15, (cdef >> 11) & 3)


def record_words(record):
    return [(record >> (64 * w)) & ((1 << 64) - 1) for w in range(8)]


def words_record(words):
    value = 0
    for w, word in enumerate(words):
        value |= word << (64 * w)
    return value


def edge_byte(level, size):
    return (level & 63) | (size & 3) << 6


def split_byte(byte):
    return byte & 63, byte >> 6


def secondary_strength(code):
    return 4 if code == 3 else code


# WINDOW ASSEMBLY

def assemble(window, present):
    """Luma 24x24 and Cb, Cr 12x12 arrays of the window (None where missing)."""
    luma = [[None] * LUMA_SPAN for _ in range(LUMA_SPAN)]
    cb = [[None] * CHROMA_SPAN for _ in range(CHROMA_SPAN)]
    cr = [[None] * CHROMA_SPAN for _ in range(CHROMA_SPAN)]
    for k in range(9):
        if not (present >> k) & 1:
            continue
        row, col = divmod(k, 3)
        block = window[k]
        for r in range(8):
            for c in range(8):
                luma[8 * row + r][8 * col + c] = block[8 * r + c]
        for r in range(4):
            for c in range(4):
                cb[4 * row + r][4 * col + c] = block[64 + 4 * r + c]
                cr[4 * row + r][4 * col + c] = block[80 + 4 * r + c]
    return luma, cb, cr


def block_present(present, row, col):
    return (present >> (3 * row + col)) & 1


# DEBLOCKING

def run_edge(plane, base, span, vertical, position, along, byte, luma, sharpness,
             present, block_size, stats):
    """Filter one line of a plane array across the edge at position (plane coordinates)."""
    level, size = split_byte(byte)
    if vertical:
        row = along + base
        before = (row // block_size, (position - 1 + base) // block_size)
        after = (row // block_size, (position + base) // block_size)
    else:
        col = along + base
        before = ((position - 1 + base) // block_size, col // block_size)
        after = ((position + base) // block_size, col // block_size)
    if not (block_present(present, *before) and block_present(present, *after)):
        if stats is not None and byte:
            stats['edge forced off'] = stats.get('edge forced off', 0) + 1
        return

    # Samples beyond the window or in a missing block read as 0. Sizes that real
    # transforms give never reach them.
    line = []
    for t in range(-7, 7):
        index = position + t + base
        if 0 <= index < span:
            value = plane[row][index] if vertical else plane[index][col]
        else:
            value = None
        line.append(0 if value is None else value)

    if stats is not None:
        path, hev = classify_edge(line, level, size, sharpness, luma)
        if path == 'off' and byte:
            key = 'off with size' if level == 0 and size else 'off with level'
            stats[key] = stats.get(key, 0) + 1
        if path != 'off':
            key = '%s size %d %s' % ('luma' if luma else 'chroma', size, path)
            if path == 'narrow':
                key += ' hev' if hev else ' no hev'
            stats[key] = stats.get(key, 0) + 1

    result = filter_edge(line, level, size, sharpness, luma)
    for t in range(-7, 7):
        index = position + t + base
        if 0 <= index < span and result[t + 7] != line[t + 7]:
            if vertical:
                plane[row][index] = result[t + 7]
            else:
                plane[index][col] = result[t + 7]


def deblock_luma(luma, edge_bytes, sharpness, present, stats):
    for g in range(6):
        for e in range(3):
            byte = edge_bytes[LUMA_VERTICAL + 3 * g + e]
            for r in range(4 * g - 8, 4 * g - 4):
                run_edge(luma, LUMA_BASE, LUMA_SPAN, True, 4 * e, r, byte, True,
                         sharpness, present, 8, stats)

    for g in range(4):
        for e in range(3):
            byte = edge_bytes[LUMA_HORIZONTAL + 3 * g + e]
            for c in range(4 * g - 4, 4 * g):
                run_edge(luma, LUMA_BASE, LUMA_SPAN, False, 4 * e, c, byte, True,
                         sharpness, present, 8, stats)


def deblock_chroma(plane, edge_bytes, vertical_offset, horizontal_offset, sharpness,
                   present, stats):
    for g in range(3):
        for e in range(2):
            byte = edge_bytes[vertical_offset + 2 * g + e]
            for r in range(4 * g - 4, 4 * g):
                run_edge(plane, CHROMA_BASE, CHROMA_SPAN, True, 4 * e, r, byte, False,
                         sharpness, present, 4, stats)

    for g in range(3):
        for e in range(2):
            byte = edge_bytes[horizontal_offset + 2 * g + e]
            for c in range(4 * g - 4, 4 * g):
                run_edge(plane, CHROMA_BASE, CHROMA_SPAN, False, 4 * e, c, byte, False,
                         sharpness, present, 4, stats)


# CDEF

def tap_set(plane, base, i, j, direction):
    """Tap values and availability of one sample, in the order cdef_pixel takes."""
    values = []
    avail = []
    for k in range(2):
        for sign in (1, -1):
            dy, dx = CDEF_DIRECTIONS[direction][k]
            value = plane[base + i + sign * dy][base + j + sign * dx]
            values.append(0 if value is None else value)
            avail.append(0 if value is None else 1)
    return values, avail


def cdef_plane(plane, base, size, pri_strength, sec_strength, damping, direction, stats, name):
    out = []
    for i in range(size):
        for j in range(size):
            center = plane[base + i][base + j]
            pri_taps, pri_avail = tap_set(plane, base, i, j, direction)
            plus_taps, plus_avail = tap_set(plane, base, i, j, (direction + 2) & 7)
            minus_taps, minus_avail = tap_set(plane, base, i, j, (direction - 2) & 7)
            arguments = (center, pri_taps, pri_avail, plus_taps + minus_taps,
                         plus_avail + minus_avail, pri_strength, sec_strength, damping)
            out.append(cdef_pixel(*arguments))
            if stats is not None:
                key = 'cdef ' + name + (' clipped' if cdef_clips(*arguments) else ' unclipped')
                stats[key] = stats.get(key, 0) + 1
                if 0 in pri_avail or 0 in plus_avail or 0 in minus_avail:
                    stats['cdef unavailable taps'] = stats.get('cdef unavailable taps', 0) + 1
    return out


def cdef_block(luma, cb, cr, skip, y_pri, y_sec, uv_pri, uv_sec, damping_minus_3, stats=None):
    """CDEF block process of section 7.15.1 on deblocked window arrays."""
    own_luma = [luma[LUMA_BASE + r][LUMA_BASE + c] for r in range(8) for c in range(8)]
    own_cb = [cb[CHROMA_BASE + r][CHROMA_BASE + c] for r in range(4) for c in range(4)]
    own_cr = [cr[CHROMA_BASE + r][CHROMA_BASE + c] for r in range(4) for c in range(4)]
    if skip:
        if stats is not None:
            stats['cdef skip'] = stats.get('cdef skip', 0) + 1
        return own_luma + own_cb + own_cr

    block = [luma[LUMA_BASE + r][LUMA_BASE:LUMA_BASE + 8] for r in range(8)]
    luma_direction, variance = cdef_direction(block)
    cdef_damping = damping_minus_3 + 3

    if stats is not None:
        for key in ('cdef luma sec 4' if y_sec == 3 else None,
                    'cdef chroma sec 4' if uv_sec == 3 else None,
                    'cdef luma pri 0' if y_pri == 0 else None,
                    'cdef luma pri adjusted to 0' if y_pri and not adjust_strength(y_pri << 2, variance) else None,
                    'cdef chroma pri 0' if uv_pri == 0 else None):
            if key:
                stats[key] = stats.get(key, 0) + 1

    # luma
    pri_strength = y_pri << 2
    sec_strength = secondary_strength(y_sec) << 2
    direction = luma_direction if pri_strength else 0
    pri_strength = adjust_strength(pri_strength, variance)
    out_luma = cdef_plane(luma, LUMA_BASE, 8, pri_strength, sec_strength,
                          cdef_damping + 2, direction, stats, 'luma')

    # chroma, with the identity direction map of 4:2:0
    pri_strength = uv_pri << 2
    sec_strength = secondary_strength(uv_sec) << 2
    direction = luma_direction if pri_strength else 0
    out_cb = cdef_plane(cb, CHROMA_BASE, 4, pri_strength, sec_strength,
                        cdef_damping + 1, direction, stats, 'chroma')
    out_cr = cdef_plane(cr, CHROMA_BASE, 4, pri_strength, sec_strength,
                        cdef_damping + 1, direction, stats, 'chroma')
    return out_luma + out_cb + out_cr


# STITCH BLOCK

def stitch_block(window, record, present, sharpness, damping_minus_3, stats=None):
    """96 output samples of the stitch block at the window centre.

    window holds 9 input blocks, k = 3 * row + col in frame geometry, each 96
    samples in stream order, or None where bit k of present is 0. The arrays
    inside span luma -8..15 and chroma -4..7 around the stitch block.
    """
    edge_bytes, skip, y_pri, y_sec, uv_pri, uv_sec = unpack_record(record)
    luma, cb, cr = assemble(window, present)

    deblock_luma(luma, edge_bytes, sharpness, present, stats)
    deblock_chroma(cb, edge_bytes, CB_VERTICAL, CB_HORIZONTAL, sharpness, present, stats)
    deblock_chroma(cr, edge_bytes, CR_VERTICAL, CR_HORIZONTAL, sharpness, present, stats)

    return cdef_block(luma, cb, cr, skip, y_pri, y_sec, uv_pri, uv_sec, damping_minus_3, stats)
