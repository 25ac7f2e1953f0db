"""Lane demand of the seams at 8K120 for the tilings that level 6.2 allows.

Prints the table of the specification's section Throughput and capacity.
"""

import argparse
import math

FRAME_RATE = 120
WIDTH = 7680
HEIGHT = 4320
BLOCK = 8
WINDOW_SHARE = 1 / 7

# AV1 Bitstream and Decoding Process Specification, Annex A (levels 6.x)
MAX_TILE_COLS = 64
MAX_TILES = 128


def tiling(superblock, columns, rows, clock_hz):
    superblock_columns = math.ceil(WIDTH / superblock)
    superblock_rows = math.ceil(HEIGHT / superblock)
    if columns > min(MAX_TILE_COLS, superblock_columns) or columns * rows > MAX_TILES:
        raise ValueError(f"{columns} x {rows} tiles of {superblock} is not allowed at level 6.2")
    row_cycles = clock_hz / FRAME_RATE / superblock_rows
    window = row_cycles * WINDOW_SHARE

    # A vertical seam has a stitch block on each side of it in every
    # 8-row band of the superblock row.
    vertical_blocks = (columns - 1) * 2 * superblock // BLOCK
    vertical_jobs = 2 * vertical_blocks

    # A horizontal seam held to the end of the row adds its whole width.
    horizontal_blocks = 2 * WIDTH // BLOCK if rows > 1 else 0
    held_jobs = vertical_jobs + 2 * horizontal_blocks
    return {
        "superblock": superblock,
        "columns": columns,
        "rows": rows,
        "row_cycles": row_cycles,
        "window": window,
        "vertical_jobs": vertical_jobs,
        "held_jobs": held_jobs,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-cycles", type=float, default=32.0,
                        help="cycles per job of one lane")
    parser.add_argument("--clock-ghz", type=float, default=1.485,
                        help="core clock of the speed grade")
    args = parser.parse_args()
    clock_hz = args.clock_ghz * 1e9

    cases = [
        tiling(64, 4, 2, clock_hz),
        tiling(64, 52, 2, clock_hz),
        tiling(64, 60, 2, clock_hz),
        tiling(64, 64, 2, clock_hz),
        tiling(128, 60, 2, clock_hz),
    ]
    print(f"clock {args.clock_ghz:.4f} GHz, lane at {args.lane_cycles:.1f} cycles per job")
    print("superblock  tile grid  row period  window  jobs at row end  "
          "block cycles per job  lanes  held seam jobs  lanes")
    for case in cases:
        jobs = case["vertical_jobs"]
        held = case["held_jobs"]
        print(f"{case['superblock']:>10}  {case['columns']:>4} x {case['rows']:<3}"
              f"  {case['row_cycles']:>10.0f}  {case['window']:>6.0f}  {jobs:>15}"
              f"  {math.floor(100 * case['window'] / jobs) / 100:>20.2f}  {jobs * args.lane_cycles / case['window']:>5.2f}"
              f"  {held:>14}  {held * args.lane_cycles / case['window']:>5.2f}")


if __name__ == "__main__":
    main()
