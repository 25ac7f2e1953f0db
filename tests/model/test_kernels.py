#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from av1_filter import (adjust_strength, cdef_direction, cdef_pixel, constrain,  # noqa: E402
                        edge_limits, filter_edge)

failures = []


def expect(name, got, want):
    if got != want:
        failures.append('%s: got %s, want %s' % (name, got, want))


# DEBLOCKING
# Worked by hand from sections 7.14.4 and 7.14.6 on a step of 10 codes.

step = [500] * 7 + [510] * 7
expect('limits at level 63, sharpness 7', edge_limits(63, 7), (2, 132, 3))
expect('limits at level 30, sharpness 0', edge_limits(30, 0), (30, 94, 1))
expect('4-tap', filter_edge(step, 30, 1, 0, True),
       [500] * 5 + [502, 504, 506, 508] + [510] * 5)
expect('8-tap', filter_edge(step, 30, 2, 0, True),
       [500] * 4 + [501, 503, 504, 506, 508, 509] + [510] * 4)
expect('6-tap', filter_edge(step, 30, 2, 0, False),
       [500] * 5 + [501, 504, 506, 509] + [510] * 5)
expect('chroma size 3', filter_edge(step, 30, 3, 0, False), step)
expect('level 0', filter_edge(step, 0, 3, 0, True), step)

high = [500] * 7 + [600] * 7
expect('mask at level 10', filter_edge(high, 10, 1, 0, True), high)

# hev: |q1 - q0| = 8 > thresh 1 << 2, so only p0 and q0 move
hev_line = [500] * 7 + [510, 518, 518, 518, 518, 518, 518]
expect('4-tap with hev', filter_edge(hev_line, 30, 1, 0, True)[5:9], [500, 501, 508, 518])

# CDEF
# Worked by hand from section 7.15.3.

expect('constrain small', constrain(3, 60, 7), 3)
expect('constrain damped', constrain(40, 16, 6), 6)
expect('constrain cut', constrain(-100, 16, 6), 0)
expect('constrain negative', constrain(-10, 16, 6), -10)

expect('pixel clipped', cdef_pixel(500, [503] * 4, [1] * 4, [503] * 8, [1] * 8, 60, 16, 7), 503)
expect('pixel two taps', cdef_pixel(500, [503] * 4, [1, 1, 0, 0], [503] * 8, [0] * 8, 60, 16, 7), 501)
expect('pixel rounding up', cdef_pixel(500, [502] * 4, [1, 0, 0, 0], [0] * 8, [0] * 8, 8, 0, 6), 501)
expect('pixel rounding down', cdef_pixel(500, [498] * 4, [1, 0, 0, 0], [0] * 8, [0] * 8, 8, 0, 6), 499)
expect('pixel secondary only', cdef_pixel(500, [400] * 4, [1] * 4, [504] * 8, [1] * 8, 0, 16, 7), 503)

expect('strength without variance', adjust_strength(60, 0), 0)
expect('strength at var 63', adjust_strength(60, 63), 15)
expect('strength at var 128', adjust_strength(60, 128), 19)
expect('strength at large var', adjust_strength(60, 1 << 24), 60)

flat = [[512] * 8 for _ in range(8)]
expect('direction of a flat block', cdef_direction(flat), (0, 0))
rows = [[400 + 40 * r] * 8 for r in range(8)]
expect('direction of constant rows', cdef_direction(rows)[0], 2)
columns = [[400 + 40 * c for c in range(8)] for _ in range(8)]
expect('direction of constant columns', cdef_direction(columns)[0], 6)

for failure in failures:
    print('FAIL', failure)
print('kernel tests %s' % ('FAILED' if failures else 'passed'))
sys.exit(1 if failures else 0)
