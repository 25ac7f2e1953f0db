#!/usr/bin/env python3

import argparse
import os
import random
import sys

import frame as frames
import gen_cases
import segments
from stitcher import stitch_block, words_record

# SCENARIOS
# (seed, width, height, vertical seams, horizontal seams, length style)

SCENARIOS = (
    (101, 256, 192, [8, 16, 24], [8, 16], 'short'),
    (102, 192, 136, [9], [8], 'mixed'),
    (103, 136, 200, [8], [8, 17], 'short'),
    (104, 384, 256, [12, 24, 36], [16], 'mixed'),
    (105, 320, 128, [8, 30], [8], 'fixed8'),
)


class Mismatch(Exception):
    pass


# RECEIVER

def receive(streams, check_numbers=True):
    """Filter every stitch block from the streams alone, as the interface defines them.

    Returns the output beats and the (last sample beat, last parameter word)
    dependencies, in record order.
    """
    beats = []
    depends = []
    word_index = 0
    beat_index = 0
    frame_index = -1
    sharpness = damping = 0
    width = height = 0

    while word_index < len(streams.param_words):
        word, tuser, _ = streams.param_words[word_index]
        if not tuser:
            raise Mismatch('parameter word %d: header expected' % word_index)
        segment = segments.parse_header(word)
        if word >> 52:
            raise Mismatch('parameter word %d: header bits 63:52 are not zero' % word_index)
        if segment.frame_start:
            frame_index += 1
            width, height, filter_value = streams.frames[frame_index][:3]
            sharpness = filter_value & 7
            damping = (filter_value >> 8) & 3
            if streams.frames[frame_index][4] != word_index:
                raise Mismatch('frame %d starts at word %d' % (frame_index, word_index))
            if streams.frames[frame_index][3] != beat_index:
                raise Mismatch('frame %d starts at beat %d' % (frame_index, beat_index))
            if streams.frames[frame_index][5] != len(beats):
                raise Mismatch('frame %d starts at output beat %d' % (frame_index, len(beats)))

        stitch = segment.stitch_blocks()
        if not stitch:
            raise Mismatch('segment %d has no stitch line' % segment.number)
        for line in (0, segment.lines - 1):
            for position in (0, 3):
                bx, by = segment.block_at(line, position)
                if not (0 <= bx < width and 0 <= by < height):
                    raise Mismatch('segment %d leaves the frame' % segment.number)

        # parameter segment
        length = 16 * len(stitch) // 2
        words = streams.param_words[word_index + 1:word_index + 1 + length]
        if len(words) != length:
            raise Mismatch('segment %d: parameter stream ends early' % segment.number)
        for n, (_, tuser, tlast) in enumerate(words):
            if tuser or tlast != (n == length - 1):
                raise Mismatch('segment %d: tuser or tlast misplaced on a record word' % segment.number)
        first_word = word_index + 1
        word_index += 1 + length

        # sample segment
        count = 16 * segment.lines
        samples = streams.sample_beats[beat_index:beat_index + count]
        if len(samples) != count:
            raise Mismatch('segment %d: sample stream ends early' % segment.number)
        for n, (data, tuser, tlast) in enumerate(samples):
            if tuser != (n == 0) or tlast != (n == count - 1):
                raise Mismatch('segment %d: tuser or tlast misplaced on a sample beat' % segment.number)
        if check_numbers and samples[0][0] >> 240 != segment.number:
            raise Mismatch('segment %d: number on the first beat differs' % segment.number)
        blocks = {}
        for line in range(segment.lines):
            for position in range(4):
                block = []
                for beat in range(4):
                    data = samples[16 * line + 4 * position + beat][0]
                    block.extend((data >> (10 * i)) & 1023 for i in range(24))
                blocks[(line, position)] = block
        first_beat = beat_index
        beat_index += count

        # stitch blocks
        for n, (line, position, bx, by) in enumerate(stitch):
            window = []
            present = 0
            for k in range(9):
                row, col = divmod(k, 3)
                if segment.horizontal:
                    key = (line + col - 1, position + row - 1)
                else:
                    key = (line + row - 1, position + col - 1)
                if key in blocks:
                    present |= 1 << k
                    window.append(blocks[key])
                else:
                    window.append(None)
            record = words_record([w for w, _, _ in words[8 * n:8 * n + 8]])
            result = stitch_block(window, record, present, sharpness, damping)
            for beat in range(4):
                data = 0
                for i in range(24):
                    data |= result[24 * beat + i] << (10 * i)
                beats.append((data, bx | by << 16, int(beat == 3)))

            last_line = min(line + 1, segment.lines - 1)
            depends.append((first_beat + 16 * last_line + 4 * (position + 1) + 3,
                            first_word + 8 * n + 7))

    if beat_index != len(streams.sample_beats):
        raise Mismatch('%d sample beats left over' % (len(streams.sample_beats) - beat_index))
    return beats, depends


def compare(streams, label):
    """Receive the streams and compare with the expected output. Returns the failures."""
    try:
        beats, depends = receive(streams)
    except Mismatch as error:
        return ['%s: %s' % (label, error)]

    failures = []
    if len(beats) != len(streams.output_beats):
        failures.append('%s: %d output beats, %d expected' % (label, len(beats), len(streams.output_beats)))
    for n, (got, want) in enumerate(zip(beats, streams.output_beats)):
        if got != want:
            samples = [i for i in range(24) if (got[0] >> 10 * i) & 1023 != (want[0] >> 10 * i) & 1023]
            failures.append('%s: output beat %d (block %d, %d) differs in samples %s'
                            % (label, n, want[1] & 0xFFFF, want[1] >> 16, samples))
    if depends != streams.depends:
        failures.append('%s: dependencies differ' % label)

    # every stitch block once per frame
    starts = [entry[5] for entry in streams.frames] + [len(streams.output_beats)]
    for f in range(len(streams.frames)):
        positions = [streams.output_beats[n][1] for n in range(starts[f], starts[f + 1], 4)]
        if len(set(positions)) != len(positions):
            failures.append('%s: frame %d sends a stitch block twice' % (label, f))
    return failures


# SCENARIO RUNS

def build(scenario):
    seed, width, height, vertical, horizontal, style = scenario
    rng = random.Random(seed)
    frame = frames.make_frame(seed, width, height)
    blocks = segments.stitch_set(width // 8, height // 8, vertical, horizontal)
    final = frames.filter_frame(frame)
    cut = segments.cut_grid(width // 8, height // 8, vertical, horizontal,
                            segments.length_plan(rng, vertical, horizontal, style))
    streams = segments.Streams()
    segments.append_frame(streams, frame, cut, final, rng)

    sent = {(tuser & 0xFFFF, tuser >> 16) for _, tuser, _ in streams.output_beats}
    if sent != blocks:
        raise Mismatch('scenario %d: stitch blocks sent differ from the seam bands' % seed)
    return streams, cut


def corrupt(streams, cut, kind):
    """Spoil one record byte or one sample of the first stitch block that CDEF filters."""
    first = cut[0]
    line, position, _, _ = first.stitch_blocks()[0]
    if kind == 'sample':
        index = 16 * line + 4 * position + 1
        data, tuser, tlast = streams.sample_beats[index]
        streams.sample_beats[index] = (data ^ (0x155 << 100), tuser, tlast)
        return 'sample 34 of block (line %d, position %d) of segment 0' % (line, position)

    for n in range(len(first.stitch_blocks())):
        index = 1 + 8 * n + 6
        data, tuser, tlast = streams.param_words[index]
        if not (data >> 48) & 1:
            streams.param_words[index] = (data ^ (0x1E << 48), tuser, tlast)
            return 'y_pri of record %d of segment 0' % n
    raise Mismatch('segment 0 has no CDEF-filtered stitch block')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corrupt', choices=('record', 'sample'),
                        help='spoil one input of the first scenario; the check must then fail')
    parser.add_argument('--cases', default=gen_cases.CASES_DIR,
                        help='folder of generated cases to verify')
    arguments = parser.parse_args()

    if arguments.corrupt:
        streams, cut = build(SCENARIOS[0])
        where = corrupt(streams, cut, arguments.corrupt)
        failures = compare(streams, 'corrupted %s' % where)
        for failure in failures[:5]:
            print('FAIL', failure)
        print('%d failures' % len(failures))
        return 1 if failures else 0

    status = 0

    # stitcher against the whole frame
    for scenario in SCENARIOS:
        streams, cut = build(scenario)
        failures = compare(streams, 'scenario %d' % scenario[0])
        for failure in failures[:5]:
            print('FAIL', failure)
        print('scenario %d: %dx%d, %d segments, %d stitch blocks: %s'
              % (scenario[0], scenario[1], scenario[2], len(cut), len(streams.output_beats) // 4,
                 'FAIL' if failures else 'pass'))
        status |= bool(failures)

    # the check must see a spoiled input
    for kind in ('record', 'sample'):
        streams, cut = build(SCENARIOS[0])
        where = corrupt(streams, cut, kind)
        failures = compare(streams, 'corrupted')
        print('corrupted %s: %s' % (where, ('%d failures, as required' % len(failures))
                                    if failures else 'FAIL, not detected'))
        status |= not failures

    # generated vectors
    names = sorted(gen_cases.CASES)
    for name in names:
        directory = os.path.join(arguments.cases, name)
        try:
            streams = gen_cases.read_case(directory)
        except (OSError, ValueError) as error:
            print('FAIL case %s: %s' % (name, error))
            status = 1
            continue
        failures = compare(streams, 'case %s' % name)
        for failure in failures[:5]:
            print('FAIL', failure)
        print('case %s: %d stitch blocks: %s' % (name, len(streams.output_beats) // 4,
                                                 'FAIL' if failures else 'pass'))
        status |= bool(failures)

    print('check %s' % ('FAILED' if status else 'passed'))
    return status


if __name__ == '__main__':
    sys.exit(main())
