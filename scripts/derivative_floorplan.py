#!/usr/bin/env python3
import argparse
import re
import sys

from layout import (CheckError, Report, core_box, kit_lef_paths, read_def, read_lef, read_text, routing_width,
                    tracks_inside, vertical_tracks)

START_CEILING = 70.0
SKIPPED_KINDS = ("WELLTAP", "SPACER", "ENDCAP")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--outlines", default="flow/derivative.tcl")
    return parser.parse_args()


def frozen(text, name):
    match = re.search(rf"set\s+{name}\s+\{{([\d.]+)\s+([\d.]+)\}}", text)
    if not match:
        raise CheckError(f"the outlines give no {name}")
    return float(match.group(1)), float(match.group(2))


def instance_area(design, masters, leave_out=()):
    area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"no LEF view of {component.master}")
        if component.master in leave_out or any(kind in master.kind for kind in SKIPPED_KINDS):
            continue
        area += master.area
    return area


def die_size(design):
    x0, y0, x1, y1 = design.die
    return (x1 - x0) / design.units, (y1 - y0) / design.units


def m7_bands(design):
    return sorted((x0, x1) for layer, x0, y0, x1, y1 in design.blockages if layer == "M7")


def main():
    args = arguments()
    masters, _, sites = read_lef(kit_lef_paths() + [args.lane_lef])
    text = read_text(args.outlines)
    report = Report()

    # OUTLINES
    lane = read_def(args.lane_def, nets=False)
    top = read_def(args.top_def, nets=False)
    lane_frozen = frozen(text, "lane_die")
    top_frozen = frozen(text, "derivative_die")
    for label, design, size in (("lane", lane, lane_frozen), ("derivative", top, top_frozen)):
        width, height = die_size(design)
        same = abs(width - size[0]) < 1e-3 and abs(height - size[1]) < 1e-3
        report.check(f"{label}_outline_um", f"{width:.3f}x{height:.3f}", f"{size[0]:.3f}x{size[1]:.3f}", same)
    width, height = die_size(top)
    report.check("derivative_aspect", f"{width / height:.4f}", "1.5+-1%", abs(width / height / 1.5 - 1) <= 0.01)

    # LANE PLACES
    places = dict(re.findall(r"g_lane\[(\d)\]\.u_lane\s+\{([^}]*)\}", text))
    lanes = {name: c for name, c in top.components.items() if c.master == "lfs_lane"}
    report.check("lane_instances", len(lanes), 2, len(lanes) == 2 and len(places) == 2)
    for name, component in sorted(lanes.items()):
        index = re.search(r"g_lane\[(\d)\]", name).group(1)
        x, y, orientation = places[index].split()
        orient = {"R0": "N", "MX": "FS"}[orientation]
        near = abs(component.x / top.units - float(x)) < 0.1 and abs(component.y / top.units - float(y)) < 0.1
        report.check(f"lane_{index}_place", f"{component.x / top.units:.3f},{component.y / top.units:.3f},{component.orient}",
                     f"{float(x):.3f},{float(y):.3f},{orient}", near and component.orient == orient)

    # M7 BANDS
    # Each level holds a third of its own die's M7 tracks in bands of at
    # most 15 um, and the lane's bands are the top's, cut to its outline.
    m7_width = routing_width(kit_lef_paths(), "M7")
    for label, design in (("lane", lane), ("derivative", top)):
        bands = m7_bands(design)
        widths = [(x1 - x0) / design.units for x0, x1 in bands]
        widest = max(widths, default=0.0)
        report.check(f"{label}_m7_band_widest_um", f"{widest:.3f}", "15", bool(bands) and widest <= 15.0)
        die_x0, _, die_x1, _ = design.die
        tracks = [x for x in vertical_tracks(design, "M7") if die_x0 <= x <= die_x1]
        wanted = -(-len(tracks) // 3)
        reserved = tracks_inside(tracks, bands, m7_width * design.units)
        report.check(f"{label}_m7_reserved_tracks", reserved, f">={wanted}", reserved >= wanted)
        report.note(f"{reserved} of the {label}'s {len(tracks)} M7 tracks ({100.0 * reserved / len(tracks):.1f}%) in "
                    f"{len(bands)} bands, the widest {widest:.3f} um")

    if "0" not in places:
        raise CheckError("the outlines place no lane 0")
    lane_x = round(float(places["0"].split()[0]) * top.units)
    lane_width = lane.die[2] - lane.die[0]
    expected = [(max(x0 - lane_x, 0), min(x1 - lane_x, lane_width)) for x0, x1 in m7_bands(top)]
    expected = [(x0, x1) for x0, x1 in expected if x1 > x0]
    report.check("lane_m7_bands_as_top", len(m7_bands(lane)), len(expected), m7_bands(lane) == expected)

    # STARTS
    lane_core = core_box(lane, sites)
    lane_core_area = (lane_core[2] - lane_core[0]) * (lane_core[3] - lane_core[1]) / lane.units ** 2
    lane_area = instance_area(lane, masters)
    lane_start = 100.0 * lane_area / lane_core_area
    report.check("lane_start_pct", f"{lane_start:.2f}", f"<={START_CEILING:.0f}", lane_start <= START_CEILING)

    top_core = core_box(top, sites)
    top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1]) / top.units ** 2
    lane_outline = masters["lfs_lane"].area
    top_area = instance_area(top, masters, leave_out=("lfs_lane",))
    top_start = 100.0 * top_area / (top_core_area - len(lanes) * lane_outline)
    report.check("top_start_pct", f"{top_start:.2f}", f"<={START_CEILING:.0f}", top_start <= START_CEILING)

    flat_start = 100.0 * (top_area + len(lanes) * lane_area) / top_core_area
    report.check("flat_start_pct", f"{flat_start:.2f}", f"<={START_CEILING:.0f} in the frozen outline",
                 flat_start <= START_CEILING)
    report.note(f"lane {lane_area:.0f} um2 over {lane_core_area:.0f} um2; top {top_area:.0f} um2 over "
                f"{top_core_area - len(lanes) * lane_outline:.0f} um2; flat {top_area + len(lanes) * lane_area:.0f} um2 "
                f"over {top_core_area:.0f} um2")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"CHECK derivative_floorplan error FAIL: {error}")
        sys.exit(1)
