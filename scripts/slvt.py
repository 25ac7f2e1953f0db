#!/usr/bin/env python3
import argparse
import os
import sys

from layout import CheckError, Report, kit_lef_paths, read_def, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("layouts", nargs="+", help="NAME=DEF")
    args = parser.parse_args()

    report = Report()
    masters, _, _ = read_lef(kit_lef_paths())
    for item in args.layouts:
        name, path = item.split("=", 1)
        try:
            design = read_def(path, nets=False)
        except CheckError as error:
            report.check(f"slvt_{name}_pct", "missing", args.limit, False)
            report.note(str(error))
            continue

        # Taps, fillers and decaps are left out: they carry no logic and only
        # come in RVT.
        cells = 0
        slvt = 0
        for component in design.components.values():
            master = masters.get(component.master)
            if master is None or master.kind != "CORE":
                continue
            cells += 1
            if component.master.endswith("_SL"):
                slvt += 1
        share = 100.0 * slvt / cells if cells else 100.0

        # The limit holds for the final layout. The ECO stage gives SLVT cells
        # with slack back to LVT, so the stages before it are only shown.
        if name == "final":
            report.check(f"slvt_{name}_pct", f"{share:.2f}", args.limit, cells > 0 and share <= args.limit)
            report.note(f"{os.path.basename(path)}: {slvt} SLVT of {cells} cells")
        else:
            report.note(f"{name} ({os.path.basename(path)}): {share:.2f}%, {slvt} SLVT of {cells} cells, not judged")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
