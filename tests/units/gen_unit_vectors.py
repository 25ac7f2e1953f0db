#!/usr/bin/env python3

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import av1_filter as av1  # noqa: E402


def pack(fields):
    """Fields (value, width) from the most significant down, as one integer."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def write_vectors(folder, name, words, width):
    digits = (width + 3) // 4
    with open(os.path.join(folder, name + '.hex'), 'w') as out:
        for word in words:
            out.write('%0*x\n' % (digits, word))
    with open(os.path.join(folder, name + '_count.hex'), 'w') as out:
        out.write('%08x\n' % len(words))


def clip_sample(value):
    return max(0, min(1023, value))


def report(title, counts, required):
    print(title)
    for key in sorted(counts, key=str):
        print('  %-28s %8d' % (key, counts[key]))
    missing = [key for key in required if counts[key] == 0]
    if missing:
        sys.exit('%s: paths never hit: %s' % (title, ', '.join(str(key) for key in missing)))


# DEBLOCKING LINES

def dbf_line(rng):
    style = rng.choice(('smooth', 'smooth', 'near', 'step', 'step', 'random', 'extreme', 'strong', 'strong'))
    if style == 'random':
        return [rng.randrange(1024) for _ in range(14)], style

    if style == 'extreme':
        low = rng.randrange(0, 40)
        high = rng.randrange(984, 1024)
        left, right = (low, high) if rng.random() < 0.5 else (high, low)
        side_noise = rng.choice((0, 2, 8))
        line = [left + rng.randint(-side_noise, side_noise) for _ in range(7)]
        line += [right + rng.randint(-side_noise, side_noise) for _ in range(7)]
        return [clip_sample(value) for value in line], style

    if style == 'strong':
        # steep edges near the range ends, for the clamps of the narrow filter
        low_end = rng.random() < 0.5
        line = []
        for k in range(14):
            reach = rng.choice((40, 120, 300)) if k in (5, 8) else rng.choice((8, 40, 400))
            value = rng.randint(0, reach)
            line.append(value if low_end else 1023 - value)
        return line, style

    if style == 'near':
        # every outer sample 3, 4 or 5 away from its side's edge sample
        p0 = rng.randrange(8, 1016)
        q0 = clip_sample(p0 + rng.randint(-12, 12))
        line = [clip_sample(p0 + rng.choice((-5, -4, -3, 3, 4, 5)) * rng.choice((0, 1, 1))) for _ in range(6)]
        line += [p0, q0]
        line += [clip_sample(q0 + rng.choice((-5, -4, -3, 3, 4, 5)) * rng.choice((0, 1, 1))) for _ in range(6)]
        return line, style

    base = rng.randrange(1024)
    noise = rng.choice((0, 1, 2, 3, 4, 6, 10, 20))
    slope = rng.choice((0, 0, 1, -1, 3))
    jump = 0
    if style == 'step':
        jump = rng.choice((rng.randint(-16, 16), rng.randint(-120, 120), rng.randint(-420, 420)))
    line = []
    for k in range(14):
        value = base + slope * k + rng.randint(-noise, noise) + (jump if k >= 7 else 0)
        line.append(clip_sample(value))
    return line, style


def dbf_coverage(line, level, size, sharpness, luma, result):
    path, hev = av1.classify_edge(line, level, size, sharpness, luma)
    keys = [path]
    if path == 'narrow':
        keys.append('narrow hev' if hev else 'narrow no hev')
        base = max(-512, min(511, line[5] - line[8])) if hev else 0
        if not -512 <= base + 3 * (line[7] - line[6]) <= 511:
            keys.append('narrow step clamped')
        changed = [result[k] for k in (5, 6, 7, 8) if result[k] != line[k]]
        if any(value in (0, 1023) for value in changed):
            keys.append('narrow sample clipped')
    return keys


def gen_dbf(rng, count, luma):
    words = []
    counts = Counter()
    for _ in range(count):
        line, style = dbf_line(rng)
        if style == 'strong':
            level = rng.randrange(48, 64)
            sharpness = rng.randrange(3)
        else:
            level = rng.choice((0, rng.randrange(64), rng.randrange(64), rng.randrange(32, 64)))
            sharpness = rng.randrange(8)
        size = rng.choice((0, 1, 1, 2, 2, 3, 3))
        result = av1.filter_edge(line, level, size, sharpness, luma)
        for key in dbf_coverage(line, level, size, sharpness, luma, result):
            counts[key] += 1
        counts['style ' + style] += 1
        fields = [(sample, 10) for sample in reversed(line)]
        fields += [(level, 6), (size, 2), (sharpness, 3)]
        fields += [(sample, 10) for sample in reversed(result)]
        words.append(pack(fields))
    required = ['off', 'masked', 'narrow hev', 'narrow no hev', 'narrow step clamped',
                'narrow sample clipped', 'wide8']
    if luma:
        required.append('wide16')
    report('lfs_dbf_filter %s, %d lines' % ('luma' if luma else 'chroma', count), counts, required)
    return words


# CDEF SAMPLES

def gen_cdef_pixel(rng, count):
    words = []
    counts = Counter()
    for _ in range(count):
        if rng.random() < 0.1:
            center = rng.choice((rng.randrange(0, 24), rng.randrange(1000, 1024)))
        else:
            center = rng.randrange(1024)
        style = rng.choice(('spread', 'spread', 'one side', 'no tap'))
        if style == 'one side':
            # taps on one side of an outlying center, so that the sum can pass the nearest tap
            reach = rng.choice((2, 4, 8, 16))
            side = rng.choice((-1, 1))
            near = rng.choice((0, reach // 2, reach - 1))
            taps = [clip_sample(center + side * rng.randint(near, reach)) for _ in range(12)]
        else:
            spread = rng.choice((0, 2, 6, 16, 40, 100, 300, 1023))
            taps = [clip_sample(center + rng.randint(-spread, spread)) for _ in range(12)]
        if style == 'no tap':
            avail = [False] * 12
        elif rng.random() < 0.3:
            avail = [rng.random() < 0.7 for _ in range(12)]
        else:
            avail = [True] * 12
        pri_strength = rng.choice((0, rng.randrange(64), rng.randrange(61), 4 * rng.randrange(16)))
        sec_strength = rng.choice((0, 4, 8, 16))
        damping = rng.choice((4, 5, 6, 7, 8, 4, 5, 6, 7, 8, rng.randrange(16)))
        if style == 'one side' and rng.random() < 0.5:
            pri_strength = rng.randrange(24, 64)
            sec_strength = 16
            damping = rng.choice((7, 8, 15))
        pri_taps, sec_taps = taps[:4], taps[4:]
        pri_avail, sec_avail = avail[:4], avail[4:]
        result = av1.cdef_pixel(center, pri_taps, pri_avail, sec_taps, sec_avail,
                                pri_strength, sec_strength, damping)

        if av1.cdef_clips(center, pri_taps, pri_avail, sec_taps, sec_avail,
                          pri_strength, sec_strength, damping):
            counts['clip at max' if result > center else 'clip at min'] += 1
        if not all(avail):
            counts['some taps unavailable'] += 1
        if not any(avail):
            counts['no tap available'] += 1
        if pri_strength == 0 and sec_strength == 0:
            counts['both strengths zero'] += 1
        elif pri_strength == 0:
            counts['primary strength zero'] += 1
        elif sec_strength == 0:
            counts['secondary strength zero'] += 1
        counts['damping %2d' % damping] += 1
        counts['primary strength %2d' % pri_strength] += 1
        counts['secondary strength %2d' % sec_strength] += 1
        counts['result changed' if result != center else 'result unchanged'] += 1

        fields = [(center, 10)]
        fields += [(tap, 10) for tap in reversed(pri_taps)]
        fields += [(pack([(int(flag), 1) for flag in reversed(pri_avail)]), 4)]
        fields += [(tap, 10) for tap in reversed(sec_taps)]
        fields += [(pack([(int(flag), 1) for flag in reversed(sec_avail)]), 8)]
        fields += [(pri_strength, 6), (sec_strength, 5), (damping, 4), (result, 10)]
        words.append(pack(fields))
    required = ['clip at max', 'clip at min', 'some taps unavailable', 'no tap available',
                'both strengths zero', 'primary strength zero', 'secondary strength zero']
    required += ['damping %2d' % damping for damping in range(4, 9)]
    required += ['primary strength %2d' % strength for strength in range(64)]
    required += ['secondary strength %2d' % strength for strength in (0, 4, 8, 16)]
    report('lfs_cdef_pixel, %d samples' % count, counts, required)
    return words


# CDEF DIRECTION BLOCKS

def direction_block(rng, direction):
    """A block of lines along one of the eight directions, with noise."""
    step_row, step_col = av1.CDEF_DIRECTIONS[direction][1]
    levels = [rng.randrange(1024) for _ in range(32)]
    noise = rng.choice((0, 4, 16, 64))
    block = []
    for row in range(8):
        line = []
        for col in range(8):
            # samples on one line share the index row * step_col - col * step_row
            index = (row * step_col - col * step_row) % 32
            line.append(clip_sample(levels[index] + rng.randint(-noise, noise)))
        block.append(line)
    return block


def gen_cdef_dir(rng, count):
    words = []
    counts = Counter()
    for _ in range(count):
        style = rng.choice(('random', 'direction', 'direction', 'direction', 'flat', 'extreme', 'quiet'))
        if style == 'random':
            block = [[rng.randrange(1024) for _ in range(8)] for _ in range(8)]
        elif style == 'direction':
            block = direction_block(rng, rng.randrange(8))
        elif style == 'flat':
            value = rng.randrange(1024)
            block = [[value] * 8 for _ in range(8)]
        elif style == 'extreme':
            block = [[rng.choice((0, 1, 2, 3, 1020, 1023)) for _ in range(8)] for _ in range(8)]
        else:
            base = rng.randrange(16, 1008)
            block = [[base + rng.randint(-12, 12) for _ in range(8)] for _ in range(8)]
        direction, variance = av1.cdef_direction(block)
        counts['direction %d' % direction] += 1
        counts['variance zero' if variance == 0 else 'variance above zero'] += 1
        if variance >= 1 << 16:
            counts['variance from 2^16'] += 1
        counts['style ' + style] += 1

        fields = []
        for col in reversed(range(8)):
            for row in reversed(range(8)):
                fields.append((block[row][col], 10))
        fields += [(direction, 3), (variance, 32)]
        words.append(pack(fields))
    required = ['direction %d' % direction for direction in range(8)]
    required += ['variance zero', 'variance above zero', 'variance from 2^16']
    report('lfs_cdef_dir, %d blocks' % count, counts, required)
    return words


def main():
    parser = argparse.ArgumentParser(description='Unit test vectors of the filter units from the model.')
    parser.add_argument('--out', required=True, help='folder for the .hex files')
    parser.add_argument('--count', type=int, default=200000, help='vectors per unit')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--units', default='dbf_luma,dbf_chroma,cdef_pixel,cdef_dir')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for unit in args.units.split(','):
        rng = random.Random('%d %s' % (args.seed, unit))
        if unit == 'dbf_luma':
            write_vectors(args.out, unit, gen_dbf(rng, args.count, True), 291)
        elif unit == 'dbf_chroma':
            write_vectors(args.out, unit, gen_dbf(rng, args.count, False), 291)
        elif unit == 'cdef_pixel':
            write_vectors(args.out, unit, gen_cdef_pixel(rng, args.count), 167)
        elif unit == 'cdef_dir':
            write_vectors(args.out, unit, gen_cdef_dir(rng, args.count), 675)
        else:
            sys.exit('unknown unit %s' % unit)


if __name__ == '__main__':
    main()
