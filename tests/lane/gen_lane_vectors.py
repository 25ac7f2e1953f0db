#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import frame      # noqa: E402
import segments   # noqa: E402
import stitcher   # noqa: E402

# The first frame holds the latency and throughput blocks, which must not
# change the frame values in between.
FIRST_FRAME = (80, 64)
STEADY_BLOCKS = 72


def band_word(samples):
    """An input block as the band store returns it: bank r = luma row r, then Cb or Cr row."""
    value = 0
    for r in range(8):
        bank = 0
        for c in range(8):
            bank |= samples[8 * r + c] << (10 * c)
        chroma = samples[64 + 4 * r:68 + 4 * r] if r < 4 else samples[80 + 4 * (r - 4):84 + 4 * (r - 4)]
        for c in range(4):
            bank |= chroma[c] << (80 + 10 * c)
        value |= bank << (120 * r)
    return value


def sample_word(samples):
    value = 0
    for i, sample in enumerate(samples):
        value |= sample << (10 * i)
    return value


def frame_blocks(seed, width, height, rng, stats):
    """Every block of a random frame as a stitch block, in random order."""
    picture = frame.make_frame(seed, width, height)
    positions = [(bx, by) for by in range(height // 8) for bx in range(width // 8)]
    rng.shuffle(positions)
    blocks = []
    for bx, by in positions:
        present = segments.window_present(picture, bx, by)
        window = []
        for k in range(9):
            row, col = divmod(k, 3)
            if (present >> k) & 1:
                window.append(frame.block_samples(picture.planes, bx + col - 1, by + row - 1))
            else:
                window.append(None)
        record = segments.build_record(picture, bx, by, rng)
        expect = stitcher.stitch_block(window, record, present, picture.sharpness,
                                       picture.damping_minus_3, stats)
        filler = [rng.randrange(1024) for _ in range(96)]
        blocks.append({
            'window': [band_word(w if w is not None else filler) for w in window],
            'record': record,
            'present': present,
            'sharpness': picture.sharpness,
            'damping': picture.damping_minus_3,
            'expect': expect,
        })
    return blocks


def main():
    parser = argparse.ArgumentParser(
        description='Stitch-block vectors for the lane testbench, from random frames and the stitcher model.')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--blocks', type=int, default=500, help='least number of stitch blocks')
    parser.add_argument('--corrupt', action='store_true',
                        help='change one expected sample, to see the testbench fail')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stats = {}
    blocks = frame_blocks(rng.randrange(1 << 30), *FIRST_FRAME, rng, stats)
    assert len(blocks) >= STEADY_BLOCKS
    while len(blocks) < args.blocks:
        width = 8 * rng.randint(3, 9)
        height = 8 * rng.randint(3, 9)
        blocks += frame_blocks(rng.randrange(1 << 30), width, height, rng, stats)

    if args.corrupt:
        victim = blocks[rng.randrange(STEADY_BLOCKS, len(blocks))]
        victim['expect'][rng.randrange(96)] ^= 1

    os.makedirs(args.out, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out, name), 'w') as out:
            out.write('\n'.join(lines) + '\n')

    write('lane_count.hex', ['%08x' % len(blocks)])
    write('lane_blocks.hex', ['%0240x' % word for block in blocks for word in block['window']])
    write('lane_records.hex', ['%0128x' % block['record'] for block in blocks])
    write('lane_meta.hex', ['%04x' % (block['present'] << 5 | block['sharpness'] << 2 | block['damping'])
                            for block in blocks])
    write('lane_expect.hex', ['%0240x' % sample_word(block['expect']) for block in blocks])

    missing = sum(1 for block in blocks if block['present'] != 0x1FF)
    print('lane vectors: %d stitch blocks, %d with missing window blocks, in %s'
          % (len(blocks), missing, args.out))
    with open(os.path.join(args.out, 'lane_stats.txt'), 'w') as out:
        for key in sorted(stats):
            out.write('%-34s %8d\n' % (key, stats[key]))


if __name__ == '__main__':
    main()
