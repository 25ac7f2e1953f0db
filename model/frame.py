import math
import random

from av1_filter import (CDEF_DIRECTIONS, CDEF_PRI_TAPS, CDEF_SEC_TAPS, COEFF_SHIFT,
                        adjust_strength, cdef_direction, classify_edge, clip3,
                        constrain, filter_edge)

MAX_LOOP_FILTER = 63
INTRA_FRAME = 0
DEFAULT_REF_DELTAS = (1, 0, 0, 0, -1, 0, -1, -1)
LUMA_SIZE_CODE = {4: 1, 8: 2, 16: 3}
CHROMA_SIZE_CODE = {4: 1, 8: 2}


class Frame:
    """Unfiltered planes, mode info per 4x4 luma unit (mi) and frame header values.

    Prediction blocks are aligned squares of 8 to 64 samples and transforms
    squares of 4 to 64 samples.
    """

    def __init__(self, width, height):
        assert width % 8 == 0 and height % 8 == 0
        self.width = width
        self.height = height
        self.mi_rows = height // 4
        self.mi_cols = width // 4
        self.planes = []

        def grid(rows, cols, value=0):
            return [[value] * cols for _ in range(rows)]

        self.block_size = grid(self.mi_rows, self.mi_cols)
        self.tx_size = grid(self.mi_rows, self.mi_cols)
        self.uv_tx_size = grid(self.mi_rows // 2, self.mi_cols // 2)
        self.skip = grid(self.mi_rows, self.mi_cols)
        self.intra = grid(self.mi_rows, self.mi_cols)
        self.segment = grid(self.mi_rows, self.mi_cols)
        self.ref_frame = grid(self.mi_rows, self.mi_cols)
        self.mode_type = grid(self.mi_rows, self.mi_cols)
        self.levels = [grid(self.mi_rows, self.mi_cols) for _ in range(4)]

        self.loop_filter_level = [0, 0, 0, 0]
        self.sharpness = 0
        self.delta_enabled = 0
        self.ref_deltas = list(DEFAULT_REF_DELTAS)
        self.mode_deltas = [0, 0]
        self.segment_lf = [[None] * 4 for _ in range(8)]

        self.damping_minus_3 = 0
        self.cdef_strengths = [(0, 0, 0, 0)]
        self.cdef_index = grid((self.mi_rows + 15) // 16, (self.mi_cols + 15) // 16)

    @property
    def filter_register(self):
        return self.sharpness | self.damping_minus_3 << 8


# FILTER LEVELS

def select_level(frame, segment, ref, mode_type, index):
    """Adaptive filter strength selection, section 7.14.5, with no delta LF."""
    level = clip3(0, MAX_LOOP_FILTER, frame.loop_filter_level[index])

    feature = frame.segment_lf[segment][index]
    if feature is not None:
        level = clip3(0, MAX_LOOP_FILTER, level + feature)

    if frame.delta_enabled:
        shift = level >> 5
        if ref == INTRA_FRAME:
            level += frame.ref_deltas[INTRA_FRAME] << shift
        else:
            level += (frame.ref_deltas[ref] << shift) + (frame.mode_deltas[mode_type] << shift)
        level = clip3(0, MAX_LOOP_FILTER, level)
    return level


def resolve_levels(frame):
    for row in range(frame.mi_rows):
        for col in range(frame.mi_cols):
            for index in range(4):
                frame.levels[index][row][col] = select_level(
                    frame, frame.segment[row][col], frame.ref_frame[row][col],
                    frame.mode_type[row][col], index)


# EDGE RESOLUTION

def plane_filtered(frame, plane):
    return plane == 0 or frame.loop_filter_level[1 + plane] != 0


def edge_info(frame, plane, direction, row, col):
    """Edge loop filter decisions of sections 7.14.2 and 7.14.3.

    direction 0 is a vertical edge (pass 0), 1 a horizontal edge. Returns
    None where the edge is not on screen, else (level, apply, filter_size,
    plane x, plane y) for the 4 samples along the edge.
    """
    sub = 0 if plane == 0 else 1
    dx, dy = (1, 0) if direction == 0 else (0, 1)
    x = col * 4
    y = row * 4
    row |= sub
    col |= sub

    if x >= frame.width or y >= frame.height:
        return None
    if direction == 0 and x == 0:
        return None
    if direction == 1 and y == 0:
        return None

    x_plane = x >> sub
    y_plane = y >> sub
    prev_row = row - (dy << sub)
    prev_col = col - (dx << sub)

    if plane == 0:
        tx = frame.tx_size[row][col]
        prev_tx = frame.tx_size[prev_row][prev_col]
    else:
        tx = frame.uv_tx_size[row >> 1][col >> 1]
        prev_tx = frame.uv_tx_size[prev_row >> 1][prev_col >> 1]
    plane_block = frame.block_size[row][col] >> sub

    position = x_plane if direction == 0 else y_plane
    block_edge = position % plane_block == 0
    tx_edge = position % tx == 0
    skip = frame.skip[row][col]
    intra = frame.intra[row][col]
    apply = tx_edge and (block_edge or not skip or intra)

    filter_size = min(16 if plane == 0 else 8, min(tx, prev_tx))

    index = direction if plane == 0 else plane + 1
    level = frame.levels[index][row][col]
    if level == 0:
        level = frame.levels[index][prev_row][prev_col]
    return level, apply, filter_size, x_plane, y_plane


def size_code(plane, filter_size):
    return (LUMA_SIZE_CODE if plane == 0 else CHROMA_SIZE_CODE)[filter_size]


# DEBLOCKING

def count(stats, key):
    if stats is not None:
        stats[key] = stats.get(key, 0) + 1


def deblock(frame, stats=None):
    """Loop filter process of section 7.14 over the whole frame; returns new planes."""
    planes = [[list(line) for line in plane] for plane in frame.planes]
    for plane in range(3):
        if not plane_filtered(frame, plane):
            continue
        sub = 0 if plane == 0 else 1
        samples = planes[plane]
        height = len(samples)
        width = len(samples[0])
        for direction in range(2):
            dx, dy = (1, 0) if direction == 0 else (0, 1)
            for row in range(0, frame.mi_rows, 1 << sub):
                for col in range(0, frame.mi_cols, 1 << sub):
                    info = edge_info(frame, plane, direction, row, col)
                    if info is None:
                        continue
                    level, apply, filter_size, x_plane, y_plane = info
                    if not apply or level == 0:
                        continue
                    code = size_code(plane, filter_size)
                    for i in range(4):
                        x = x_plane + dy * i
                        y = y_plane + dx * i
                        positions = [(x + t * dx, y + t * dy) for t in range(-7, 7)]
                        line = [samples[v][u] if 0 <= u < width and 0 <= v < height else 0
                                for u, v in positions]
                        if stats is not None:
                            path, hev = classify_edge(line, level, code, frame.sharpness, plane == 0)
                            name = 'luma' if plane == 0 else 'chroma'
                            count(stats, '%s size %d %s' % (name, filter_size, path))
                            if path == 'narrow':
                                count(stats, '%s narrow %s' % (name, 'hev' if hev else 'no hev'))
                        result = filter_edge(line, level, code, frame.sharpness, plane == 0)
                        for t in range(14):
                            u, v = positions[t]
                            if 0 <= u < width and 0 <= v < height:
                                samples[v][u] = result[t]
    return planes


# CDEF

def cdef_skip(frame, r, c):
    """(skip, strength set) of the 8x8 block at mi (r, c), as the CDEF block process sees it."""
    index = frame.cdef_index[r >> 4][c >> 4]
    if index < 0:
        return True, None
    skip = (frame.skip[r][c] and frame.skip[r + 1][c] and frame.skip[r][c + 1]
            and frame.skip[r + 1][c + 1])
    return bool(skip), frame.cdef_strengths[index]


def cdef_filter(frame, source, target, plane, r, c, pri_strength, sec_strength, damping,
                direction, stats):
    """CDEF filter process of section 7.15.3 for one plane of one 8x8 block."""
    sub = 0 if plane == 0 else 1
    x0 = (c * 4) >> sub
    y0 = (r * 4) >> sub
    size = 8 >> sub
    samples = source[plane]
    taps = (pri_strength >> COEFF_SHIFT) & 1

    def fetch(i, j, tap_direction, k, sign):
        y = y0 + i + sign * CDEF_DIRECTIONS[tap_direction][k][0]
        x = x0 + j + sign * CDEF_DIRECTIONS[tap_direction][k][1]
        candidate_row = (y << sub) >> 2
        candidate_col = (x << sub) >> 2
        if 0 <= candidate_row < frame.mi_rows and 0 <= candidate_col < frame.mi_cols:
            return samples[y][x]
        return None

    for i in range(size):
        for j in range(size):
            total = 0
            x = samples[y0 + i][x0 + j]
            highest = x
            lowest = x
            unavailable = False
            for k in range(2):
                for sign in (-1, 1):
                    p = fetch(i, j, direction, k, sign)
                    if p is not None:
                        total += CDEF_PRI_TAPS[taps][k] * constrain(p - x, pri_strength, damping)
                        highest = max(p, highest)
                        lowest = min(p, lowest)
                    else:
                        unavailable = True
                    for offset in (-2, 2):
                        s = fetch(i, j, (direction + offset) & 7, k, sign)
                        if s is not None:
                            total += CDEF_SEC_TAPS[taps][k] * constrain(s - x, sec_strength, damping)
                            highest = max(s, highest)
                            lowest = min(s, lowest)
                        else:
                            unavailable = True
            unclipped = x + ((8 + total - (total < 0)) >> 4)
            result = clip3(lowest, highest, unclipped)
            target[plane][y0 + i][x0 + j] = result
            if stats is not None:
                name = 'luma' if plane == 0 else 'chroma'
                count(stats, 'cdef %s %s' % (name, 'clipped' if result != unclipped else 'unclipped'))
                if unavailable:
                    count(stats, 'cdef unavailable taps')


def cdef_block(frame, source, target, r, c, damping_minus_3, stats=None):
    """CDEF block process of section 7.15.1 for the 8x8 block at mi (r, c)."""
    skip, strengths = cdef_skip(frame, r, c)
    if skip:
        count(stats, 'cdef skip')
        return

    y_pri, y_sec, uv_pri, uv_sec = strengths
    cdef_damping = damping_minus_3 + 3
    block = [source[0][r * 4 + i][c * 4:c * 4 + 8] for i in range(8)]
    luma_direction, variance = cdef_direction(block)

    # luma
    pri_strength = y_pri << COEFF_SHIFT
    sec_strength = (4 if y_sec == 3 else y_sec) << COEFF_SHIFT
    direction = luma_direction if pri_strength else 0
    pri_strength = adjust_strength(pri_strength, variance)
    count(stats, 'cdef luma pri %s' % ('on' if pri_strength else 'off'))
    cdef_filter(frame, source, target, 0, r, c, pri_strength, sec_strength,
                cdef_damping + COEFF_SHIFT, direction, stats)

    # chroma, where Cdef_Uv_Dir is the identity at 4:2:0
    pri_strength = uv_pri << COEFF_SHIFT
    sec_strength = (4 if uv_sec == 3 else uv_sec) << COEFF_SHIFT
    direction = luma_direction if pri_strength else 0
    for plane in (1, 2):
        cdef_filter(frame, source, target, plane, r, c, pri_strength, sec_strength,
                    cdef_damping + COEFF_SHIFT - 1, direction, stats)
    count(stats, 'cdef direction %d' % luma_direction)


def cdef(frame, deblocked, blocks=None, stats=None):
    """CDEF process of section 7.15; blocks limits it to a set of (block x, block y)."""
    target = [[list(line) for line in plane] for plane in deblocked]
    for r in range(0, frame.mi_rows, 2):
        for c in range(0, frame.mi_cols, 2):
            if blocks is not None and (c >> 1, r >> 1) not in blocks:
                continue
            cdef_block(frame, deblocked, target, r, c, frame.damping_minus_3, stats)
    return target


def filter_frame(frame, blocks=None, stats=None):
    return cdef(frame, deblock(frame, stats), blocks, stats)


# BLOCK ACCESS

def block_samples(planes, bx, by):
    """96 samples of block (bx, by) in stream order."""
    out = []
    for r in range(8):
        out.extend(planes[0][by * 8 + r][bx * 8:bx * 8 + 8])
    for plane in (1, 2):
        for r in range(4):
            out.extend(planes[plane][by * 4 + r][bx * 4:bx * 4 + 4])
    return out


# FRAME GENERATION

def partition(rng, frame, x, y, size, split_chance):
    inside = x + size <= frame.width and y + size <= frame.height
    if x >= frame.width or y >= frame.height:
        return []
    if size > 8 and (not inside or rng.random() < split_chance[size]):
        half = size // 2
        blocks = []
        for dy in (0, half):
            for dx in (0, half):
                blocks += partition(rng, frame, x + dx, y + dy, half, split_chance)
        return blocks
    return [(x, y, size)]


def transform_tree(rng, x, y, size, depth, split_chance, out):
    if size > 4 and depth < 2 and rng.random() < split_chance:
        half = size // 2
        for dy in (0, half):
            for dx in (0, half):
                transform_tree(rng, x + dx, y + dy, half, depth + 1, split_chance, out)
    else:
        out.append((x, y, size))


def texture_value(kind, x, y, phase, amplitude, angle, rng):
    if kind in ('smooth', 'step'):
        speck = rng.random()
        if speck < 0.08:
            value = rng.choice((-3, 3))
        else:
            value = 0 if speck < 0.7 else rng.choice((-1, 1))
        if kind == 'step' and x * math.cos(angle) + y * math.sin(angle) > phase:
            value += amplitude
        return value
    if kind == 'noise':
        return rng.randint(-amplitude, amplitude)
    stripe = math.sin((x * math.cos(angle) + y * math.sin(angle)) * 0.9 + phase)
    return int(round(amplitude * stripe)) + rng.randint(-1, 1)


def paint_plane(rng, width, height, tiles, background, texture_weights):
    """Blocky smooth content: background, per-transform offsets and textures, clipped to 10 bits."""
    samples = [[0] * width for _ in range(height)]
    kinds = ('smooth', 'noise', 'stripes', 'heavy', 'step')
    for x0, y0, size in tiles:
        kind = rng.choices(kinds, texture_weights)[0]
        if rng.random() < 0.1:
            offset = rng.choice((-1, 1)) * rng.randint(30, 150)
        else:
            offset = rng.randint(-5, 5)
        amplitude = {'smooth': 1, 'noise': 6, 'stripes': rng.randint(8, 40), 'heavy': 25,
                     'step': rng.choice((-1, 1)) * rng.randint(20, 80)}[kind]
        angle = rng.uniform(0, 2 * math.pi)
        if kind == 'step':
            centre_x = x0 + rng.uniform(0.2, 0.8) * size
            centre_y = y0 + rng.uniform(0.2, 0.8) * size
            phase = centre_x * math.cos(angle) + centre_y * math.sin(angle)
        else:
            phase = rng.uniform(0, 2 * math.pi)
        for y in range(y0, min(y0 + size, height)):
            for x in range(x0, min(x0 + size, width)):
                value = background(x, y) + offset + texture_value(kind, x, y, phase, amplitude, angle, rng)
                samples[y][x] = clip3(0, 1023, value)
    return samples


def make_frame(seed, width, height, sharpness=None, damping_minus_3=None):
    """A random but consistent frame; None draws sharpness or damping from the seed."""
    rng = random.Random(seed)
    frame = Frame(width, height)

    # frame header
    frame.sharpness = rng.randint(0, 7) if sharpness is None else sharpness
    frame.damping_minus_3 = rng.randint(0, 3) if damping_minus_3 is None else damping_minus_3
    frame.loop_filter_level = [rng.randint(8, 63), rng.randint(8, 63),
                               rng.choice((0, rng.randint(4, 63))), rng.randint(4, 63)]
    frame.delta_enabled = rng.randint(0, 1)
    frame.mode_deltas = [rng.randint(-3, 3), rng.randint(-3, 3)]
    for segment in range(8):
        for index in range(4):
            if rng.random() < 0.25:
                frame.segment_lf[segment][index] = rng.choice((-63, rng.randint(-20, 20)))

    # cdef strength sets
    count_sets = 1 << rng.randint(1, 3)
    sets = []
    for n in range(count_sets):
        sets.append((rng.choice((0, rng.randint(1, 15))), rng.randint(0, 3),
                     rng.choice((0, rng.randint(1, 15))), rng.randint(0, 3)))
    sets[0] = (rng.randint(1, 15), 3, rng.randint(1, 15), 3)
    sets[-1] = (0, rng.randint(1, 3), rng.randint(0, 15), rng.randint(0, 3))
    frame.cdef_strengths = sets

    # blocks and transforms
    split_chance = {64: 0.7, 32: 0.55, 16: 0.45}
    luma_tiles = []
    chroma_tiles = []
    blocks = []
    for y in range(0, height, 64):
        for x in range(0, width, 64):
            blocks += partition(rng, frame, x, y, 64, split_chance)

    for x0, y0, size in blocks:
        intra = rng.random() < 0.35
        skip = rng.random() < (0.05 if intra else 0.3)
        segment = rng.randint(0, 7)
        ref = INTRA_FRAME if intra else rng.randint(1, 7)
        mode_type = 0 if intra else rng.randint(0, 1)

        transforms = []
        if intra:
            tx = rng.choice([s for s in (size, size // 2, size // 4) if s >= 4])
            for top in range(y0, y0 + size, tx):
                for left in range(x0, x0 + size, tx):
                    transforms.append((left, top, tx))
        elif skip:
            transforms.append((x0, y0, size))
        else:
            transform_tree(rng, x0, y0, size, 0, 0.5, transforms)
        luma_tiles += transforms
        uv_tx = min(size // 2, 32)
        for top in range(y0 // 2, (y0 + size) // 2, uv_tx):
            for left in range(x0 // 2, (x0 + size) // 2, uv_tx):
                chroma_tiles.append((left, top, uv_tx))

        for row in range(y0 // 4, min((y0 + size) // 4, frame.mi_rows)):
            for col in range(x0 // 4, min((x0 + size) // 4, frame.mi_cols)):
                frame.block_size[row][col] = size
                frame.skip[row][col] = int(skip)
                frame.intra[row][col] = int(intra)
                frame.segment[row][col] = segment
                frame.ref_frame[row][col] = ref
                frame.mode_type[row][col] = mode_type
        for left, top, tx in transforms:
            for row in range(top // 4, (top + tx) // 4):
                for col in range(left // 4, (left + tx) // 4):
                    frame.tx_size[row][col] = tx
        for row in range(y0 // 8, (y0 + size) // 8):
            for col in range(x0 // 8, (x0 + size) // 8):
                frame.uv_tx_size[row][col] = uv_tx

    resolve_levels(frame)

    # cdef index per 64x64, none where every block skips
    for sb_row in range(len(frame.cdef_index)):
        for sb_col in range(len(frame.cdef_index[0])):
            all_skip = all(frame.skip[row][col]
                           for row in range(sb_row * 16, min(sb_row * 16 + 16, frame.mi_rows))
                           for col in range(sb_col * 16, min(sb_col * 16 + 16, frame.mi_cols)))
            frame.cdef_index[sb_row][sb_col] = -1 if all_skip else rng.randrange(count_sets)

    # content
    weights = (0.6, 0.1, 0.1, 0.1, 0.1)
    tilt_x = rng.uniform(-0.3, 0.3)
    tilt_y = rng.uniform(-0.3, 0.3)
    luma_base = rng.randint(350, 650)
    period = rng.uniform(300, 700)

    def luma_background(x, y):
        wave = 50 * math.sin(2 * math.pi * x / period) * math.cos(2 * math.pi * y / period)
        return int(luma_base + tilt_x * x + tilt_y * y + wave)

    def chroma_background(base):
        return lambda x, y: int(base + 0.2 * tilt_x * x - 0.2 * tilt_y * y)

    frame.planes = [
        paint_plane(rng, width, height, luma_tiles, luma_background, weights),
        paint_plane(rng, width // 2, height // 2, chroma_tiles,
                    chroma_background(rng.randint(400, 600)), weights),
        paint_plane(rng, width // 2, height // 2, chroma_tiles,
                    chroma_background(rng.randint(400, 600)), weights),
    ]
    return frame


def print_stats(title, stats):
    print(title)
    for key in sorted(stats):
        print('    %-34s %8d' % (key, stats[key]))
