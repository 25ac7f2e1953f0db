#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no match for {pattern}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.layout_def) as file:
        layout = file.read()
    with open(args.floorplan_def) as file:
        floorplan = file.read()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", layout, re.M)
    width, height = int(die.group(1)), int(die.group(2))

    # A sample input on the east edge.
    write(f"{args.out}/pin_side.def", replace_once(
        layout, r"(- s_smp_tdata\[0\] .*?\n(?:.*\n)*?\s*\+ PLACED \( )\d+ (\d+ \) \w+ ;)", rf"\g<1>{width} \g<2>"))

    # A west bank of the band store left unmirrored.
    write(f"{args.out}/macro_orient.def", replace_once(
        layout, r"(u_band\.g_bank\\\[0\\\]\.u_ram\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \) )FN", r"\g<1>N"))

    # A parameter bank moved onto its partner and off the grid.
    partner = re.search(r"u_bcast\.u_par_1\.u_macro fakeram7_128x64 \+ FIXED \( (\d+) (\d+) \)", layout)
    write(f"{args.out}/macro_moved.def", replace_once(
        layout, r"(u_bcast\.u_par_0\.u_macro fakeram7_128x64 \+ FIXED \( )\d+ \d+",
        rf"\g<1>{int(partner.group(1)) - 1000} {int(partner.group(2)) + 100}"))

    # One scan input cut from its chain.
    write(f"{args.out}/chain_cut.def", replace_once(layout, r" \( (\S+) SI \)", ""))

    # An M7 band widened past 15 um, and a signal wire across a band.
    band = re.search(r"- LAYER M7 RECT \( (\d+) 0 \) \( (\d+) (\d+) \) ;", layout)
    write(f"{args.out}/m7_band.def", replace_once(
        layout, re.escape(band.group(0)), f"- LAYER M7 RECT ( {band.group(1)} 0 ) ( {int(band.group(1)) + 20000} {band.group(3)} ) ;"))
    middle = (int(band.group(1)) + int(band.group(2))) // 2
    wire = f"\n  + ROUTED M7 ( {middle} 20000 ) ( {middle} 40000 )"
    write(f"{args.out}/m7_wire.def", replace_once(layout, r"(^NETS \d+ ;\n\s*- \S+(?: \( \S+ \S+ \))+)", rf"\g<1>{wire}"))

    # Every M7 band four tracks narrower, which leaves the bands under a
    # third of the die's tracks.
    step = int(re.search(r"^TRACKS X \d+ DO \d+ STEP (\d+) LAYER M7 ;", layout, re.M).group(1))
    narrow, count = re.subn(r"(- LAYER M7 RECT \( \d+ 0 \) \( )(\d+)",
                            lambda match: f"{match.group(1)}{int(match.group(2)) - 4 * step}", layout)
    if count == 0:
        raise SystemExit("no M7 band in the layout")
    write(f"{args.out}/m7_share.def", narrow)

    # A die one tenth wider than 3:2.
    write(f"{args.out}/aspect.def", replace_once(
        layout, r"^DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", f"DIEAREA ( 0 0 ) ( {width * 11 // 10} {height} ) ;"))

    # The top eighth of the rows gone from the floorplan, which shrinks the
    # core past both the 63% start and the ceiling in the frozen outline.
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", floorplan, re.M)]
    cut = max(rows) - (max(rows) - min(rows)) // 8
    kept = "".join(line for line in floorplan.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) > cut))
    write(f"{args.out}/utilisation.def", kept)

    # A frozen outline that differs from the layout.
    write(f"{args.out}/outline.tcl", f"set die_width {width / 1000 + 5.4:.3f}\nset die_height {height / 1000:.3f}\n")

    # Signals allowed up to M8 in the flow's settings.
    flow = f"{args.out}/flow"
    shutil.rmtree(flow, ignore_errors=True)
    shutil.copytree("flow", flow)
    place = f"{flow}/place.tcl"
    with open(place) as file:
        text = file.read()
    write(place, replace_once(text, r"set_routing_layers -signal M\d+-M7", "set_routing_layers -signal M2-M8"))

    # Most cells swapped to SLVT.
    write(f"{args.out}/slvt.def", re.sub(r"(_ASAP7_75t_)[RL]( \+ (?:PLACED|FIXED))", r"\g<1>SL\g<2>", layout))


if __name__ == "__main__":
    main()
