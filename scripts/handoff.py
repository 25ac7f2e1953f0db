#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import CheckError, Report, read_def, read_text

DESIGN = "cooktown_lfs"
EDGE_TOLERANCE = 0.0005


# LEF ABSTRACT
class Abstract:
    def __init__(self):
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.obstructions = []


def read_abstract(path):
    abstract = Abstract()
    inside = False
    pin = None
    obstruction = False
    layer = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == DESIGN
        elif not inside:
            continue
        elif words[0] == "SIZE" and pin is None and not obstruction:
            abstract.size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            abstract.origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            abstract.pins[pin] = []
        elif words[0] == "USE" and pin is not None:
            abstract.uses[pin] = words[1]
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = (layer,) + tuple(float(value) for value in words[1:5])
            if pin is not None:
                abstract.pins[pin].append(box)
            elif obstruction:
                abstract.obstructions.append(box)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == DESIGN:
                inside = False
        elif words[0] == "END" and obstruction:
            obstruction = False
    if abstract.size is None:
        raise CheckError(f"{path} has no MACRO {DESIGN} with a SIZE")
    return abstract


def frozen_outline(path):
    text = read_text(path)
    values = dict(re.findall(r"^\s*set\s+(die_width|die_height)\s+([\d.]+)", text, re.M))
    if set(values) != {"die_width", "die_height"}:
        raise CheckError(f"{path} gives no die_width and die_height")
    return float(values["die_width"]), float(values["die_height"])


# PIN TABLE
# The sides and ports come from the list table of the specification that
# has the columns side, ports and pins.
def pin_table(path):
    text = read_text(path)
    for table in re.split(r"\.\. list-table::", text)[1:]:
        rows = re.split(r"\n\s*\* - ", table.split("\n\n\n")[0])
        cells = [[cell.strip() for cell in re.split(r"\n\s+- ", row)] for row in rows[1:]]
        if not cells or [cell.lower() for cell in cells[0]] != ["side", "ports", "pins"]:
            continue
        sides = []
        for side, ports, count in cells[1:]:
            span = re.search(r"x = ([\d.]+) to ([\d.]+) um", side)
            names = re.findall(r"``([^`]+)``", ports)
            patterns = [re.escape(name).replace(r"\*", ".*") for name in names]
            sides.append({
                "side": side.split(",")[0].strip(),
                "span": (float(span.group(1)), float(span.group(2))) if span else None,
                "ports": " ".join(names),
                "pattern": re.compile("^(" + "|".join(patterns) + r")(\[\d+\])?$"),
                "count": int(re.match(r"[\d,]+", count).group(0).replace(",", "")),
            })
        return sides
    raise CheckError(f"{path} has no pin table with the columns side, ports and pins")


def edge_of(box, width, height):
    layer, x0, y0, x1, y1 = box
    edges = []
    if abs(x0) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(x1 - width) <= EDGE_TOLERANCE:
        edges.append("east")
    if abs(y0) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(y1 - height) <= EDGE_TOLERANCE:
        edges.append("north")
    return edges


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def geometry(args):
    report = Report()
    width, height = frozen_outline(args.outline)
    abstract = read_abstract(args.lef)
    print(f"abstract: {args.lef}, layout: {args.gds}, outline: {args.outline}")

    # OUTLINE
    lef_width, lef_height = abstract.size
    same = abs(lef_width - width) <= EDGE_TOLERANCE and abs(lef_height - height) <= EDGE_TOLERANCE \
        and abstract.origin == (0.0, 0.0)
    report.check("lef_size_um", f"{lef_width:.3f}x{lef_height:.3f}", f"{width:.3f}x{height:.3f}", same)
    report.note(f"origin ({abstract.origin[0]:.3f}, {abstract.origin[1]:.3f})")

    import klayout.db as db
    if not os.path.isfile(args.gds):
        raise CheckError(f"missing {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(DESIGN)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {DESIGN}; top cells {tops}")
    unit = layout.dbu
    boundary_layers = [index for index in layout.layer_indexes()
                       if (layout.get_info(index).layer, layout.get_info(index).datatype) in ((235, 0), (100, 0))]
    boundary = db.Box()
    for index in boundary_layers:
        boundary += top.bbox_per_layer(index)
    if boundary.empty():
        report.check("gds_boundary_um", "none", f"{width:.3f}x{height:.3f}", False)
    else:
        gds_box = [boundary.left * unit, boundary.bottom * unit, boundary.right * unit, boundary.top * unit]
        same = all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(gds_box, [0, 0, width, height]))
        report.check("gds_boundary_um", f"{gds_box[2] - gds_box[0]:.3f}x{gds_box[3] - gds_box[1]:.3f}",
                     f"{width:.3f}x{height:.3f}", same)
        report.note(f"top cells {', '.join(tops)}; boundary from ({gds_box[0]:.3f}, {gds_box[1]:.3f}) "
                    f"to ({gds_box[2]:.3f}, {gds_box[3]:.3f})")
    everything = top.bbox()
    report.note(f"all shapes within ({everything.left * unit:.3f}, {everything.bottom * unit:.3f}) to "
                f"({everything.right * unit:.3f}, {everything.top * unit:.3f})")
    inside = everything.left >= -1 and everything.bottom >= -1 and everything.right * unit <= width + EDGE_TOLERANCE \
        and everything.top * unit <= height + EDGE_TOLERANCE
    report.check("gds_shapes_outside_outline", 0 if inside else 1, 0, inside)

    # PINS
    sides = pin_table(args.plan)
    signal_pins = {name: boxes for name, boxes in abstract.pins.items() if abstract.uses.get(name, "SIGNAL") == "SIGNAL"}
    faults = []
    counts = {row["side"]: 0 for row in sides}
    buses = {}
    for name, boxes in sorted(signal_pins.items()):
        rows = [row for row in sides if row["pattern"].match(name)]
        if len(rows) != 1:
            faults.append(f"{name} matches {len(rows)} rows of the pin table")
            continue
        row = rows[0]
        counts[row["side"]] += 1
        if not boxes:
            faults.append(f"{name} has no shape")
            continue
        for box in boxes:
            edges = edge_of(box, width, height)
            if row["side"] not in edges:
                faults.append(f"{name} on {box[0]} at ({box[1]:.3f}, {box[2]:.3f}) is not on the {row['side']} edge")
            if row["span"] and (box[1] < row["span"][0] - 0.5 or box[3] > row["span"][1] + 0.5):
                faults.append(f"{name} at x {box[1]:.3f} is outside x {row['span'][0]:g} to {row['span'][1]:g} um")
        layer, x0, y0, x1, y1 = boxes[0]
        along = (x0 + x1) / 2 if row["side"] in ("south", "north") else (y0 + y1) / 2
        buses.setdefault((row["side"], bus_of(name)), []).append((along, layer))
    for row in sides:
        if counts[row["side"]] != row["count"]:
            faults.append(f"{row['side']}: {counts[row['side']]} pins, the table gives {row['count']}")
    report.check("pins_off_side", len(faults), 0, not faults)
    for fault in faults[:10]:
        report.note(fault)
    for row in sides:
        report.note(f"{row['side']}: {counts[row['side']]} pins ({row['ports']})")
    if args.pin_table:
        write_pin_table(args.pin_table, buses)

    # M7 BANDS
    floorplan = read_def(args.floorplan_def, nets=False)
    units = floorplan.units
    bands = sorted((x0 / units, x1 / units) for layer, x0, y0, x1, y1 in floorplan.blockages if layer == "M7")
    report.check("m7_bands", len(bands), ">0", bool(bands))
    for x0, x1 in bands:
        report.note(f"band x {x0:.3f} to {x1:.3f} um, {x1 - x0:.3f} um wide")

    def in_band(x0, x1):
        return [band for band in bands if x0 < band[1] - EDGE_TOLERANCE and band[0] + EDGE_TOLERANCE < x1]

    lef_faults = []
    for name, boxes in abstract.pins.items():
        for box in boxes:
            if box[0] == "M7" and in_band(box[1], box[3]):
                lef_faults.append(f"pin {name} at x {box[1]:.3f} to {box[3]:.3f}")
    m7_obstructions = [box for box in abstract.obstructions if box[0] == "M7"]
    for box in m7_obstructions:
        if in_band(box[1], box[3]):
            lef_faults.append(f"obstruction x {box[1]:.3f} to {box[3]:.3f}, y {box[2]:.3f} to {box[4]:.3f}")
    report.check("lef_m7_band_shapes", len(lef_faults), 0, not lef_faults)
    report.note(f"{len(m7_obstructions)} M7 obstructions in the abstract, all checked")
    for fault in lef_faults[:10]:
        report.note(fault)

    m7 = [index for index in layout.layer_indexes() if layout.get_info(index).layer == args.m7_layer]
    region = db.Region()
    for index in m7:
        region.insert(db.RecursiveShapeIterator(layout, top, index))
    band_region = db.Region()
    for x0, x1 in bands:
        band_region.insert(db.Box(round(x0 / unit), -1, round(x1 / unit), round(height / unit) + 1))
    inside_bands = (region & band_region).merged()
    report.check("gds_m7_band_shapes", inside_bands.count(), 0, inside_bands.is_empty())
    report.note(f"GDS layer {args.m7_layer} (M7) holds {region.count()} shapes; "
                f"{inside_bands.area() * unit * unit:.3f} um2 of them inside the bands")
    for polygon in list(inside_bands.each())[:5]:
        box = polygon.bbox()
        report.note(f"at x {box.left * unit:.3f} to {box.right * unit:.3f}, y {box.bottom * unit:.3f} to {box.top * unit:.3f}")
    return 1 if report.failed else 0


def write_pin_table(path, buses):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - side", "     - bus", "     - pins", "     - layer", "     - span (um)", "     - pitch (um)"]
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (side, bus), pins in sorted(buses.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        places = sorted(along for along, layer in pins)
        layers = sorted({layer for along, layer in pins})
        gaps = [b - a for a, b in zip(places, places[1:])]
        pitch = f"{min(gaps):.3f} to {max(gaps):.3f}" if gaps and max(gaps) - min(gaps) > 0.001 else \
            (f"{gaps[0]:.3f}" if gaps else "-")
        span = f"{places[0]:.3f}" if len(places) == 1 else f"{places[0]:.3f} to {places[-1]:.3f}"
        lines += [f"   * - {side}", f"     - ``{bus}``", f"     - {len(pins)}", f"     - {', '.join(layers)}",
                  f"     - {span}", f"     - {pitch}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# WRAPPER
def wrapper(args):
    head = read_text(args.netlist)[:200000]
    match = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);", head, re.S)
    if not match:
        raise CheckError(f"{args.netlist} has no module {DESIGN}")
    names = [name.strip() for name in match.group(1).split(",")]
    declared = {name: (direction, width or "") for direction, width, name in
                re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", head, re.M)}
    missing = [name for name in names if name not in declared]
    if missing:
        raise CheckError(f"ports without a declaration: {missing[:5]}")
    lines = [f"module {DESIGN}_top ({', '.join(names)});"]
    lines += [f"  {declared[name][0]} {declared[name][1] + ' ' if declared[name][1] else ''}{name};" for name in names]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


# CONSTRAINTS
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_clock_sense", "set_sense", "set_units",
}


def sdc_statements(path):
    statement = ""
    for line in read_text(path).splitlines():
        if line.endswith("\\"):
            statement += line[:-1] + " "
            continue
        yield statement + line
        statement = ""


def standalone(args):
    report = Report()
    for path in args.sdc:
        faults = []
        for statement in sdc_statements(path):
            words = statement.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in SDC_COMMANDS:
                faults.append(f"not an SDC constraint: {statement[:100]}")
            elif re.search(r"(^|\s)/(opt|usr|home|tmp|root)/|\$::env|-reference_pin", statement):
                faults.append(f"names a path or an inner pin: {statement[:100]}")
        name = os.path.basename(path).removesuffix(".sdc")
        report.check(f"sdc_standalone_{name}", len(faults), 0, not faults)
        for fault in faults[:5]:
            report.note(fault)
        if len(faults) > 5:
            report.note(f"and {len(faults) - 5} more")
    return 1 if report.failed else 0


DELAY = re.compile(r"^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\](.*?)"
                   r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")


def read_budgets(path, references=None):
    budgets = {}
    others = set()
    for statement in sdc_statements(path):
        statement = re.sub(r"\s+", " ", statement.strip())
        if not statement or statement.startswith("#") or statement.startswith("current_design"):
            continue
        match = DELAY.match(statement)
        if not match:
            others.add(statement)
            continue
        command, value, clock, options, pin, port = match.groups()
        sides = re.findall(r"-(max|min)\b", options) or ["max", "min"]
        for side in sides:
            offset = 0.0
            if pin:
                late, early = references[pin]
                if command == "set_input_delay":
                    offset = late if side == "max" else early
                else:
                    offset = -(early if side == "max" else late)
            budgets[(command, port, side, clock)] = float(value) + offset
    return budgets, others


def read_ports(path):
    ports = {}
    references = {}
    unconstrained = []
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = [fields[2]] + [float(value) for value in fields[3:]]
        elif fields[0] == "reference":
            references[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "unconstrained":
            unconstrained.append(fields[1])
    if not ports:
        raise CheckError(f"{path} lists no ports")
    return ports, references, unconstrained


def compare(args):
    report = Report()
    tag = f"{args.mode}_{args.corner}"
    model, _, model_unconstrained = read_ports(args.model)
    flat, _, _ = read_ports(args.flat)
    project, references, _ = read_ports(args.project)

    # Ports the block leaves unconstrained itself, such as outputs tied to
    # a constant, are shown only.
    loose = [name for name in model_unconstrained if not math.isinf(project[name][1]) or not math.isinf(project[name][2])]
    constant = [name for name in model_unconstrained if name not in loose]
    report.check(f"unconstrained_ports_{tag}", len(loose), 0, not loose)
    for name in loose[:10]:
        report.note(name)
    if constant:
        report.note(f"not counted, unconstrained in the block as well: {len(constant)} ({', '.join(sorted(constant)[:4])} ...)")

    # MODEL AGAINST FLAT
    # A clock port's slack is that of the paths inside the block, which the
    # model leaves out, so it is shown only. The asynchronous resets are
    # bound by a max delay that ignores the clock tree, which the model
    # cannot carry, and they are judged on their own line.
    text = read_text(args.sdc)
    clock_ports = set(re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", text, re.M))
    reset_ports = set(re.findall(r"^set_max_delay .*\n?\s*-from \[get_ports \{([^}]+)\}\]", text, re.M))
    column, kind = (1, "setup") if args.corner == "slow" else (2, "hold")
    worst = {}
    mismatched = []
    resets = []
    for name in sorted(clock_ports):
        report.note(f"clock port {name}: model {model[name][column]:.2f}, flat {flat[name][column]:.2f} ps, not compared")
    for name, values in flat.items():
        if name in clock_ports:
            continue
        if name in reset_ports:
            a, b = model[name][column], values[column]
            resets.append((a - b if not (math.isinf(a) or math.isinf(b)) else (0.0 if a == b else math.inf), name, a, b))
            continue
        if name not in model:
            mismatched.append(f"{name} missing from the model session")
            continue
        a, b = model[name][column], values[column]
        if math.isinf(a) or math.isinf(b):
            if a != b:
                mismatched.append(f"{name}: model {a}, flat {b}")
            continue
        difference = a - b
        bus = bus_of(name)
        if bus not in worst or abs(difference) > abs(worst[bus][0]):
            worst[bus] = (difference, name, a, b)
    overall = max((abs(value[0]) for value in worst.values()), default=0.0)
    report.check(f"model_{kind}_difference_{tag}_ps", f"{overall:.2f}", args.tolerance,
                 overall <= args.tolerance and not mismatched and bool(worst))
    for bus, (difference, name, a, b) in sorted(worst.items(), key=lambda item: -abs(item[1][0])):
        report.note(f"{bus:16s} worst {difference:+7.2f} ps at {name} (model {a:.2f}, flat {b:.2f})")
    for line in mismatched[:10]:
        report.note(line)
    # The model's reset arcs are not compared: write_timing_model keeps no
    # max delay, so they read the clock insertion too optimistically. The
    # integration notes give the top the bound to apply instead, and the
    # bound must hold on the flat netlist.
    lowest = min((item[3] for item in resets), default=math.nan)
    report.check(f"flat_reset_{kind}_slack_{tag}_ps", f"{lowest:.2f}", ">=0", bool(resets) and lowest >= 0)
    for difference, name, a, b in resets:
        report.note(f"{name:16s} model {a:.2f}, flat {b:.2f} ps ({difference:+.2f}), not compared")

    # BUDGETS
    # The handed-off delays must equal our constraints as this corner's
    # session evaluated them, and every other constraint must read the same.
    handed, handed_others = read_budgets(args.sdc)
    expected, expected_others = read_budgets(os.path.splitext(args.project)[0] + ".sdc", references)
    differences = []
    for key in sorted(set(handed) | set(expected)):
        if key not in handed or key not in expected:
            differences.append((math.inf, f"{' '.join(key)} only in the {'handed-off' if key in handed else 'evaluated'} file"))
        else:
            differences.append((abs(handed[key] - expected[key]), f"{' '.join(key)}: {handed[key]:.4f} against {expected[key]:.4f}"))
    differences.sort(reverse=True)
    largest = differences[0][0] if differences else math.inf
    report.check(f"port_budget_difference_{tag}_ps", f"{largest:.4f}", "0.001", largest <= 0.001)
    report.note(f"{len(expected)} port delays compared; the largest: {differences[0][1] if differences else 'none'}")

    only = sorted(handed_others ^ expected_others)
    report.check(f"other_constraint_differences_{tag}", len(only), 0, not only)
    report.note(f"{len(expected_others)} other constraints compared (clocks, uncertainties, case, loads, derates, exceptions)")
    for line in only[:6]:
        report.note(("handed-off only: " if line in handed_others else "evaluated only: ") + line[:110])
    clocks = sorted(line for line in expected_others if line.startswith(("create_clock", "set_clock_uncertainty")))
    for line in clocks:
        report.note(line)

    # The timer must see the same arrival at every input.
    arrivals = []
    for name, values in project.items():
        if values[0] != "input" or name not in flat:
            continue
        for index in (3, 4):
            a, b = values[index], flat[name][index]
            if not (math.isinf(a) and a == b):
                arrivals.append((abs(a - b), name))
    arrivals.sort(reverse=True)
    report.check(f"input_arrival_difference_{tag}_ps", f"{arrivals[0][0]:.3f}" if arrivals else "none", "0.01",
                 bool(arrivals) and arrivals[0][0] <= 0.01)
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("geometry")
    command.add_argument("--lef", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--outline", required=True)
    command.add_argument("--floorplan-def", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--m7-layer", type=int, default=70)
    command.add_argument("--pin-table")
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("standalone")
    command.add_argument("sdc", nargs="+")
    command = commands.add_parser("compare")
    for option in ("--model", "--flat", "--project", "--sdc", "--mode", "--corner"):
        command.add_argument(option, required=True)
    command.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()

    handlers = {"geometry": geometry, "wrapper": wrapper, "standalone": standalone, "compare": compare}
    try:
        return handlers[args.command](args)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        Report().check(f"handoff_{args.command}_input", "unreadable", "-", False)
        print(f"  {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
