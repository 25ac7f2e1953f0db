#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout import read_def

# One M7 obstruction is put in the middle of the first reserved band, as a
# wire left in the band would show in the abstract.
parser = argparse.ArgumentParser()
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

floorplan = read_def(args.floorplan_def, nets=False)
bands = sorted(box[1:] for box in floorplan.blockages if box[0] == "M7")
x0, y0, x1, y1 = (value / floorplan.units for value in bands[0])
middle = (x0 + x1) / 2

with open(args.lef) as source, open(args.out, "w") as target:
    placed = False
    for line in source:
        target.write(line)
        if not placed and line.strip() == "OBS":
            target.write(f"    LAYER M7 ;\n     RECT  {middle - 0.5:.3f} 80.0 {middle + 0.5:.3f} 90.0 ;\n")
            placed = True
if not placed:
    sys.exit(f"{args.lef} has no OBS section")
print(f"M7 obstruction at x {middle - 0.5:.3f} to {middle + 0.5:.3f} um in {args.out}")
