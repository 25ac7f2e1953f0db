#!/usr/bin/env python3
"""Cells of a layout by origin, stage by stage.

Reads the synthesized netlist and the DEF that each layout stage wrote,
and sorts the standard cells (taps, fillers and decaps left out) by the
name that the stage which made them gave them. A cell whose name the
netlist holds comes from synthesis; the others are sorted by prefix, and
tie cells that repairs split off by their cell.
For each stage it prints how many cells of each origin it added and
removed, and the count it ends with.

    cell_origins.py --synth synth.v --stage place=place.def --stage ...

Every DEF component line must be read, and every stage must exist, or the
script fails.
"""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ORIGINS = [
    ("hold buffer", re.compile(r"^hold\d")),
    ("clock tree buffer", re.compile(r"^(clkbuf|clkmem|clkaxil|clkload)")),
    ("clock gate copy", re.compile(r"_icg_copy_\d+$|\.u_icg_copy_\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d|^port_input_")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("repair buffer", re.compile(r"^(rebuffer|split|load_slew|max_cap|wire)\d")),
    ("resized or remapped logic", re.compile(r"^remap\d")),
]


def fail(message):
    print(f"CELL_ORIGINS FAIL: {message}")
    sys.exit(1)


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w\S*)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            if not cell.endswith(("_R", "_L", "_SL")) and not cell.startswith("fakeram"):
                continue
            cells[name.lstrip("\\")] = cell
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def def_cells(path):
    cells = {}
    expected = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            parts = line.split()
            cells[parts[1].replace("\\", "")] = parts[2]
    if expected is None or len(cells) != expected:
        fail(f"{path}: read {len(cells)} components, the header says {expected}")
    return cells


def origin(name, cell, synthesized):
    if cell.startswith("fakeram"):
        return "SRAM"
    if name in synthesized:
        return "synthesis"
    if cell.startswith("TIE"):
        return "tie cell"
    for label, pattern in ORIGINS:
        if pattern.search(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", required=True, help="LABEL=DEF")
    args = parser.parse_args()

    synthesized = netlist_cells(args.synth)
    previous = {name: cell for name, cell in synthesized.items()}
    labels = [label for label, _ in ORIGINS]
    order = ["synthesis"] + labels + ["tie cell", "other", "SRAM"]
    print(f"synthesis: {sum(1 for c in synthesized.values() if not c.startswith('fakeram'))} cells")
    for stage in args.stage:
        label, _, path = stage.partition("=")
        if not path:
            fail(f"stage {stage} is not LABEL=DEF")
        cells = {n: c for n, c in def_cells(path).items() if not PHYSICAL.match(c)}
        added = collections.Counter(origin(n, c, synthesized) for n, c in cells.items() if n not in previous)
        removed = collections.Counter(origin(n, c, synthesized) for n, c in previous.items() if n not in cells)
        held = collections.Counter(origin(n, c, synthesized) for n, c in cells.items())
        total = sum(v for k, v in held.items() if k != "SRAM")
        print(f"{label}: {total} cells")
        for key in order:
            if added[key] or removed[key] or held[key]:
                print(f"  {key:27s} +{added[key]:<6d} -{removed[key]:<6d} now {held[key]}")
        previous = cells


if __name__ == "__main__":
    main()
