from frame import block_samples, cdef_skip, edge_info, plane_filtered, size_code
from stitcher import (CB_HORIZONTAL, CB_VERTICAL, CDEF_BYTE, CR_HORIZONTAL, CR_VERTICAL,
                      LUMA_HORIZONTAL, LUMA_VERTICAL, edge_byte, pack_record, record_words)

MAX_LINES = 1023


class Segment:
    def __init__(self, horizontal, origin_x, origin_y, lines, edge_first, edge_last):
        self.horizontal = horizontal
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.lines = lines
        self.edge_first = edge_first
        self.edge_last = edge_last
        self.frame_start = False
        self.number = 0

    def block_at(self, line, position):
        """(block x, block y) of the input block at a line and position."""
        if self.horizontal:
            return self.origin_x + line, self.origin_y + position
        return self.origin_x + position, self.origin_y + line

    def stitch_lines(self):
        first = 0 if self.edge_first else 1
        last = self.lines - 1 if self.edge_last else self.lines - 2
        return list(range(first, last + 1))

    def stitch_blocks(self):
        """(line, position, block x, block y) in record order."""
        return [(line, position) + self.block_at(line, position)
                for line in self.stitch_lines() for position in (1, 2)]

    def header(self):
        assert 1 <= self.lines <= MAX_LINES
        return (int(self.horizontal) | int(self.frame_start) << 1 | int(self.edge_first) << 2
                | int(self.edge_last) << 3 | self.origin_x << 4 | self.origin_y << 15
                | self.lines << 26 | (self.number & 0xFFFF) << 36)


def parse_header(word):
    segment = Segment(bool(word & 1), (word >> 4) & 0x7FF, (word >> 15) & 0x7FF,
                      (word >> 26) & 0x3FF, bool((word >> 2) & 1), bool((word >> 3) & 1))
    segment.frame_start = bool((word >> 1) & 1)
    segment.number = (word >> 36) & 0xFFFF
    return segment


# GRID CUTTING

def split_run(first, last, lengths):
    """Cut stitch lines first..last into consecutive runs of the given lengths (cycled)."""
    runs = []
    start = first
    n = 0
    while start <= last:
        size = lengths[n % len(lengths)]
        n += 1
        end = min(last, start + size - 1)
        runs.append((start, end))
        start = end + 1
    return runs


def segment_for(horizontal, seam, first, last, extent):
    """Segment whose stitch lines run from first to last along a seam of extent lines."""
    edge_first = first == 0
    edge_last = last == extent - 1
    line0 = first if edge_first else first - 1
    line_end = last if edge_last else last + 1
    if horizontal:
        return Segment(True, line0, seam - 2, line_end - line0 + 1, edge_first, edge_last)
    return Segment(False, seam - 2, line0, line_end - line0 + 1, edge_first, edge_last)


def check_grid(width_blocks, height_blocks, vertical_seams, horizontal_seams):
    for seams, extent in ((vertical_seams, width_blocks), (horizontal_seams, height_blocks)):
        edges = [0] + sorted(seams) + [extent]
        for a, b in zip(edges, edges[1:]):
            assert b - a >= 8, 'tile narrower than 64 samples'
        for s in seams:
            assert 2 <= s <= extent - 2, 'seam closer than 16 samples to the frame edge'


def cut_grid(width_blocks, height_blocks, vertical_seams, horizontal_seams, lengths):
    """Segments of a tile grid in send order.

    A vertical seam at block column s lies between columns s - 1 and s, a
    horizontal seam at block row s between rows s - 1 and s. lengths maps
    ('v' or 'h', seam) to the stitch-line counts of its segments.
    """
    check_grid(width_blocks, height_blocks, vertical_seams, horizontal_seams)
    segments = []

    # vertical seams own every row, crossings included
    for seam in sorted(vertical_seams):
        for first, last in split_run(0, height_blocks - 1, lengths[('v', seam)]):
            segments.append(segment_for(False, seam, first, last, height_blocks))

    # horizontal seams stop at the vertical bands
    band_columns = set()
    for seam in vertical_seams:
        band_columns.update((seam - 1, seam))
    for seam in sorted(horizontal_seams):
        columns = [c for c in range(width_blocks) if c not in band_columns]
        runs = []
        for c in columns:
            if runs and runs[-1][1] == c - 1:
                runs[-1][1] = c
            else:
                runs.append([c, c])
        for run_first, run_last in runs:
            for first, last in split_run(run_first, run_last, lengths[('h', seam)]):
                segments.append(segment_for(True, seam, first, last, width_blocks))

    # send order: by the last block row that a segment needs, as tile rows complete
    def send_key(segment):
        last_x, last_y = segment.block_at(segment.lines - 1, 3)
        return (last_y, last_x, segment.horizontal)

    segments.sort(key=send_key)
    return segments


def stitch_set(width_blocks, height_blocks, vertical_seams, horizontal_seams):
    """Every block within 8 luma samples of a seam."""
    blocks = set()
    for seam in vertical_seams:
        for by in range(height_blocks):
            blocks.update(((seam - 1, by), (seam, by)))
    for seam in horizontal_seams:
        for bx in range(width_blocks):
            blocks.update(((bx, seam - 1), (bx, seam)))
    return blocks


# RECORDS

def inside(frame, bx, by):
    return 0 <= bx < frame.width // 8 and 0 <= by < frame.height // 8


def resolved_byte(frame, plane, direction, x_plane, y_plane, rng):
    """Record byte of the edge segment whose first sample is at (x_plane, y_plane)."""
    sub = 0 if plane == 0 else 1
    scale = 8 >> sub
    if direction == 0:
        before = ((x_plane - 1) // scale, y_plane // scale)
    else:
        before = (x_plane // scale, (y_plane - 1) // scale)
    after = (x_plane // scale, y_plane // scale)

    # An edge that touches a block outside the frame gets a random byte, because
    # the lanes must leave it unfiltered whatever it says.
    if not (inside(frame, *before) and inside(frame, *after)):
        return rng.randrange(256)

    row = (y_plane << sub) >> 2
    col = (x_plane << sub) >> 2
    if not plane_filtered(frame, plane):
        return rng.choice((0, 3 << 6)) if plane else 0
    level, apply, filter_size, _, _ = edge_info(frame, plane, direction, row, col)
    if not apply:
        if plane and rng.random() < 0.3:
            return edge_byte(level, 3)
        return edge_byte(level, 0)
    return edge_byte(level, size_code(plane, filter_size))


def build_record(frame, bx, by, rng):
    """Record of the stitch block at (bx, by), resolved from the frame's mode info."""
    edge_bytes = [0] * CDEF_BYTE
    x0 = bx * 8
    y0 = by * 8

    for g in range(6):
        for e in range(3):
            edge_bytes[LUMA_VERTICAL + 3 * g + e] = resolved_byte(
                frame, 0, 0, x0 + 4 * e, y0 + 4 * g - 8, rng)
    for g in range(4):
        for e in range(3):
            edge_bytes[LUMA_HORIZONTAL + 3 * g + e] = resolved_byte(
                frame, 0, 1, x0 + 4 * g - 4, y0 + 4 * e, rng)

    xc = bx * 4
    yc = by * 4
    for plane, vertical, horizontal in ((1, CB_VERTICAL, CB_HORIZONTAL),
                                        (2, CR_VERTICAL, CR_HORIZONTAL)):
        for g in range(3):
            for e in range(2):
                edge_bytes[vertical + 2 * g + e] = resolved_byte(
                    frame, plane, 0, xc + 4 * e, yc + 4 * g - 4, rng)
                edge_bytes[horizontal + 2 * g + e] = resolved_byte(
                    frame, plane, 1, xc + 4 * g - 4, yc + 4 * e, rng)

    skip, strengths = cdef_skip(frame, by * 2, bx * 2)
    if strengths is None:
        strengths = (0, 0, 0, 0)
    return pack_record(edge_bytes, int(skip), *strengths)


def window_present(frame, bx, by):
    present = 0
    for k in range(9):
        row, col = divmod(k, 3)
        if inside(frame, bx + col - 1, by + row - 1):
            present |= 1 << k
    return present


# STREAMS

class Streams:
    """The three streams of a case, with the dependencies of every output block."""

    def __init__(self):
        self.sample_beats = []     # (tdata, tuser, tlast)
        self.param_words = []      # (tdata, tuser, tlast)
        self.output_beats = []     # (tdata, tuser, tlast)
        self.depends = []          # (last sample beat, last parameter word) per output block
        self.frames = []           # (width, height, filter, first beat, first word, first output)
        self.segment_count = 0


def pack_samples(samples, extra=0):
    value = 0
    for i, sample in enumerate(samples):
        assert 0 <= sample < 1024
        value |= sample << (10 * i)
    return value | extra << 240


def append_frame(streams, frame, segments, final_planes, rng, expected=None):
    """Append one frame's segments to the streams.

    final_planes holds the whole-frame result; expected, when given, is filled
    with (bx, by) -> (window, record, present) for the check.
    """
    streams.frames.append((frame.width // 8, frame.height // 8, frame.filter_register,
                           len(streams.sample_beats), len(streams.param_words),
                           len(streams.output_beats)))
    unfiltered = frame.planes

    for n, segment in enumerate(segments):
        segment.frame_start = n == 0
        segment.number = streams.segment_count & 0xFFFF
        streams.segment_count += 1

        # samples
        first_beat = len(streams.sample_beats)
        total_beats = 16 * segment.lines
        for line in range(segment.lines):
            for position in range(4):
                bx, by = segment.block_at(line, position)
                assert inside(frame, bx, by)
                block = block_samples(unfiltered, bx, by)
                for beat in range(4):
                    index = len(streams.sample_beats) - first_beat
                    extra = segment.number if index == 0 else 0
                    streams.sample_beats.append((pack_samples(block[24 * beat:24 * beat + 24], extra),
                                                 int(index == 0), int(index == total_beats - 1)))

        # header and records
        stitch = segment.stitch_blocks()
        assert stitch, 'segment without stitch lines'
        streams.param_words.append((segment.header(), 1, 0))
        for n_block, (line, position, bx, by) in enumerate(stitch):
            record = build_record(frame, bx, by, rng)
            words = record_words(record)
            for w, word in enumerate(words):
                last = n_block == len(stitch) - 1 and w == 7
                streams.param_words.append((word, 0, int(last)))
            record_last_word = len(streams.param_words) - 1

            last_line = line if (segment.edge_last and line == segment.lines - 1) else line + 1
            window_last_beat = first_beat + 16 * last_line + 4 * (position + 1) + 3

            result = block_samples(final_planes, bx, by)
            for beat in range(4):
                streams.output_beats.append((pack_samples(result[24 * beat:24 * beat + 24]),
                                             bx | by << 16, int(beat == 3)))
            streams.depends.append((window_last_beat, record_last_word))

            if expected is not None:
                window = []
                present = window_present(frame, bx, by)
                for k in range(9):
                    row, col = divmod(k, 3)
                    if (present >> k) & 1:
                        window.append(block_samples(unfiltered, bx + col - 1, by + row - 1))
                    else:
                        window.append(None)
                expected[(bx, by)] = (window, record, present)


def length_plan(rng, vertical_seams, horizontal_seams, style):
    """Stitch-line counts per seam: 'fixed8', 'mixed', or 'short'."""
    plan = {}
    for kind, seams in (('v', vertical_seams), ('h', horizontal_seams)):
        for seam in seams:
            if style == 'fixed8':
                plan[(kind, seam)] = [8]
            elif style == 'short':
                plan[(kind, seam)] = [1, 1, 2, 1, 3, 1, 2]
            else:
                plan[(kind, seam)] = [rng.randint(1, 12) for _ in range(7)]
    return plan
