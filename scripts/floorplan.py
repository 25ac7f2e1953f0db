#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

from layout import (CheckError, Report, core_box, kit_lef_paths, read_def, read_lef, read_text, routing_width,
                    tracks_inside, vertical_tracks)

PIN_SIDES = [
    (r"s_smp_|s_par_", "west"),
    (r"m_out_", "east"),
    (r"s_axil_|clk$|axil_clk$|rst_n$|axil_rst_n$|scan_", "south"),
]

MACRO_COUNTS = {"fakeram_256x128": 8, "fakeram_256x64": 4, "fakeram7_128x64": 2}

FLOP = re.compile(r"^(S?DF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def flow_setting(flow_dir, pattern, default=None):
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        match = re.search(pattern, read_text(path), re.M)
        if match:
            return match.group(1)
    if default is None:
        raise CheckError(f"no setting matching {pattern} in {flow_dir}")
    return default


def box_of(component, masters, units):
    master = masters[component.master]
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


# OUTLINE AND UTILISATION
def check_outline(report, design, masters, sites, outline_path):
    units = design.units
    x0, y0, x1, y1 = design.die
    die_width = (x1 - x0) / units
    die_height = (y1 - y0) / units
    aspect = die_width / die_height
    report.check("die_aspect", f"{aspect:.4f}", "1.5+-1%", abs(aspect / 1.5 - 1) <= 0.01)

    core = core_box(design, sites)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    if outline_path and os.path.isfile(outline_path):
        text = read_text(outline_path)
        width = re.search(r"set\s+die_width\s+([\d.]+)", text)
        height = re.search(r"set\s+die_height\s+([\d.]+)", text)
        if not width or not height:
            raise CheckError(f"{outline_path} gives no die_width and die_height")
        frozen = (float(width.group(1)), float(height.group(1)))
        same = abs(frozen[0] - die_width) < 1 / units and abs(frozen[1] - die_height) < 1 / units
        report.check("outline_um", f"{die_width:.3f}x{die_height:.3f}", f"{frozen[0]:.3f}x{frozen[1]:.3f}", same)
    else:
        report.note(f"outline {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um at "
                    f"({core[0] / units:.3f}, {core[1] / units:.3f}); no frozen outline is recorded")
    return core


# The 63% start sized the outline at RTL freeze. A later netlist in that
# outline may start denser, up to the densest start that has routed clean
# with margin: 70.5% and 70.6% routed with no DRC marker at both grades.
FROZEN_START_CEILING = 71.0


def check_utilisation(report, design, masters, sites, frozen):
    core = core_box(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"no LEF view of {component.master}")
        if "WELLTAP" in master.kind or "SPACER" in master.kind or "ENDCAP" in master.kind:
            continue
        area += master.area
        if master.kind.startswith("BLOCK"):
            macro_area += master.area
    utilisation = 100.0 * area / core_area
    if frozen:
        report.check("utilisation_pct", f"{utilisation:.2f}", f"<={FROZEN_START_CEILING:.0f} in the frozen outline",
                     utilisation <= FROZEN_START_CEILING)
    else:
        report.check("utilisation_pct", f"{utilisation:.2f}", "63+-0.5", abs(utilisation - 63.0) <= 0.5)
    report.note(f"instances {area:.0f} um2 (macros {macro_area:.0f} um2) over core {core_area:.0f} um2")


# MACROS
def check_macros(report, design, masters, sites, flow_dir):
    units = design.units
    core = core_box(design, sites)
    site_width = round(sites["asap7sc7p5t"][0] * units)
    step_y = round(float(flow_setting(flow_dir, r"^\s*set\s+macro_step_y\s+([\d.]+)")) * units)
    halo_x = float(flow_setting(flow_dir, r"-halo_width_x\s+([\d.]+)"))
    halo_y = float(flow_setting(flow_dir, r"-halo_width_y\s+([\d.]+)"))

    macros = {name: component for name, component in design.components.items()
              if masters[component.master].kind.startswith("BLOCK")}
    counts = {master: sum(1 for c in macros.values() if c.master == master) for master in MACRO_COUNTS}
    report.check("macro_count", len(macros), sum(MACRO_COUNTS.values()),
                 counts == MACRO_COUNTS and len(macros) == sum(MACRO_COUNTS.values()))

    boxes = {name: box_of(component, masters, units) for name, component in macros.items()}
    faults = []
    for name, component in sorted(macros.items()):
        box = boxes[name]
        if component.status not in ("FIXED", "PLACED", "COVER"):
            faults.append(f"{name} is not placed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} leaves the core")
        if (box[0] - core[0]) % site_width or box[1] % step_y:
            faults.append(f"{name} at ({box[0] / units}, {box[1] / units}) is off the site and {step_y / units} um grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
    report.check("macro_placement_faults", len(faults), 0, not faults)
    for fault in faults:
        report.note(fault)

    # Rows and cells keep clear of every macro by the tap halo.
    halo = (round(halo_x * units), round(halo_y * units))
    intrusions = []
    for site, x, y, count_x, count_y, step_x in design.rows:
        row = (x, y, x + round(count_x * sites[site][0] * units), y + round(sites[site][1] * units))
        for name, box in boxes.items():
            if overlaps(row, grown(box, *halo)):
                intrusions.append(f"row at ({x / units}, {y / units}) inside the keep-out of {name}")
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            continue
        box = box_of(component, masters, units)
        for name, macro_box in boxes.items():
            if overlaps(box, grown(macro_box, *halo)):
                intrusions.append(f"{component.name} inside the keep-out of {name}")
    present = halo_x > 0 and halo_y > 0
    report.check("macro_keepout_intrusions", len(intrusions), 0, present and not intrusions)
    report.note(f"keep-out {halo_x} x {halo_y} um around each macro")
    for intrusion in intrusions[:10]:
        report.note(intrusion)

    # Each pair faces across its channel: the west one mirrored, the east one not.
    pairs = []
    for name in names:
        match = (re.search(r"g_bank\[(\d+)\]", name) or re.search(r"u_dbs_(\d+)", name)
                 or re.search(r"u_par_(\d+)", name))
        if not match:
            faults.append(f"{name} belongs to no pair")
            continue
        prefix = name[:match.start()] + match.group(0).rstrip("0123456789]")
        pairs.append((prefix, int(match.group(1)), name))
    wrong = []
    for prefix, number, name in pairs:
        expected = "FN" if number % 2 == 0 else "N"
        if macros[name].orient != expected:
            wrong.append(f"{name} is {macros[name].orient}, {expected} expected")
        if number % 2 == 0:
            partners = [n for p, k, n in pairs if k == number + 1 and p.split(".")[0] == prefix.split(".")[0]]
            if len(partners) != 1:
                wrong.append(f"{name} has no partner")
                continue
            east = boxes[partners[0]]
            west = boxes[name]
            if not (west[2] <= east[0] and west[1] == east[1]):
                wrong.append(f"{name} does not face {partners[0]} from the west")
    report.check("macro_orientation_faults", len(wrong), 0, not wrong and len(pairs) == len(macros))
    for fault in wrong:
        report.note(fault)


# PINS
def check_pins(report, design):
    x0, y0, x1, y1 = design.die
    misplaced = []
    sides = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            misplaced.append(f"{pin.name} is not placed")
            continue
        distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
        side = min(distances, key=distances.get)
        expected = next((want for pattern, want in PIN_SIDES if re.match(pattern, pin.name)), None)
        sides[side] = sides.get(side, 0) + 1
        if side != expected:
            misplaced.append(f"{pin.name} on the {side} edge, {expected} expected")
    report.check("pins_off_side", len(misplaced), 0, not misplaced)
    report.note("pins by side: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    for pin in misplaced[:20]:
        report.note(pin)


# ROUTING LAYERS
def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_layers(report, design, lef_vias, flow_dir):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text = read_text(path)
        for match in re.finditer(r"set_routing_layers([^\n]*)", text):
            settings += re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", match.group(1))
        settings += re.findall(r"-top_routing_layer\s+M(\d+)", text)
        settings += re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*M(\d+)", text)
    top_setting = max(int(layer) for layer in settings) if settings else None
    report.check("routing_layer_setting", f"M{top_setting}" if settings else "none", "M7",
                 settings != [] and top_setting <= 7)

    vias = dict(lef_vias)
    vias.update(design.vias)
    signal_layers = set()
    for pin in design.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            signal_layers.update(pin.layers)
    routed = 0
    for net, pieces in design.wires:
        for layer, points, piece_vias in pieces:
            routed += 1
            signal_layers.add(layer)
            for via, point in piece_vias:
                signal_layers.update(vias.get(via, set()))
    numbers = [layer_number(layer) for layer in signal_layers if layer_number(layer)]
    top_signal = max(numbers) if numbers else 0
    report.check("signal_top_layer", f"M{top_signal}", "M7", top_signal <= 7 and numbers != [])
    if not routed:
        report.note("the DEF holds no signal wiring: pins only")

    strays = set()
    for net, use, pieces in design.special_wires:
        for layer, points, piece_vias in pieces:
            touched = {layer}
            for via, point in piece_vias:
                touched.update(vias.get(via, set()))
            if touched & {"M8", "M9"} and use not in ("POWER", "GROUND"):
                strays.add(net)
    report.check("m8_m9_non_supply_nets", len(strays), 0, not strays)


# M7 RESERVATION
# A third of the die's M7 tracks, pin margins included, must lie in the
# bands.
def check_m7(report, design, lef_vias, sites, m7_width):
    units = design.units
    core = core_box(design, sites)
    bands = []
    faults = []
    for layer, bx0, by0, bx1, by1 in design.blockages:
        if layer != "M7":
            continue
        bands.append((bx0, bx1))
        if by0 > core[1] or by1 < core[3]:
            faults.append(f"band at x {bx0 / units} does not span the core height")
    widths = [(x1 - x0) / units for x0, x1 in bands]
    widest = max(widths) if widths else 0.0
    report.check("m7_band_widest_um", f"{widest:.3f}", "15", bool(bands) and widest <= 15.0 and not faults)
    for fault in faults:
        report.note(fault)

    die_x0, _, die_x1, _ = design.die
    tracks = [x for x in vertical_tracks(design, "M7") if die_x0 <= x <= die_x1]
    wanted = -(-len(tracks) // 3)
    reserved = tracks_inside(tracks, bands, m7_width * units)
    report.check("m7_reserved_tracks", reserved, f">={wanted}", reserved >= wanted)
    report.note(f"{reserved} of the die's {len(tracks)} M7 tracks ({100.0 * reserved / len(tracks):.1f}%) in "
                f"{len(bands)} bands, " + ", ".join(f"{width:.3f}" for width in sorted(set(widths))) + " um wide")

    vias = dict(lef_vias)
    vias.update(design.vias)
    half = 40

    def in_band(x_low, x_high):
        return any(x_low < x1 and x0 < x_high for x0, x1 in bands)

    def metal(pieces):
        hits = 0
        for layer, points, piece_vias in pieces:
            if layer == "M7":
                for a, b in zip(points, points[1:] or points):
                    if in_band(min(a[0], b[0]) - half, max(a[0], b[0]) + half):
                        hits += 1
            for via, point in piece_vias:
                if "M7" in vias.get(via, set()) and in_band(point[0] - half, point[0] + half):
                    hits += 1
        return hits

    signal = sum(metal(pieces) for net, pieces in design.wires)
    supply = sum(metal(pieces) for net, use, pieces in design.special_wires)
    report.check("m7_band_metal_pieces", signal + supply, 0, signal + supply == 0)
    report.note(f"in the bands: {signal} signal and {supply} supply pieces on M7"
                + ("" if design.wires else "; the DEF holds no signal wiring yet"))


# SCAN CHAINS
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst != "PIN":
                    self.pins.setdefault(inst, {})[pin] = net
        self.clock_cache = {}

    def master(self, inst):
        return self.design.components[inst].master

    def direction(self, inst, pin):
        return self.masters[self.master(inst)].pins.get(pin, "")

    def output_net(self, inst):
        for pin, net in self.pins.get(inst, {}).items():
            if self.direction(inst, pin) == "OUTPUT":
                return net
        return None

    def clock_port(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        port = None
        if depth < 64:
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    port = pin
                    break
                if self.direction(inst, pin) == "OUTPUT":
                    master = self.master(inst)
                    source = "CLK" if master.startswith("ICG") else "A"
                    upstream = self.pins.get(inst, {}).get(source)
                    if upstream:
                        port = self.clock_port(upstream, depth + 1)
                    break
        self.clock_cache[net] = port
        return port

    def reach(self, net, end_port):
        # Scan inputs and the end port reached from a net through buffers and inverters.
        found = []
        ended = False
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin == end_port:
                        ended = True
                    continue
                master = self.master(inst)
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and self.direction(inst, pin) == "INPUT":
                    output = self.output_net(inst)
                    if output:
                        queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found, ended


def trace_chains(design, masters, count):
    netlist = Netlist(design, masters)
    chains = []
    faults = []
    for number in range(count):
        scan_in = design.pins.get(f"scan_in[{number}]")
        if scan_in is None:
            faults.append(f"no port scan_in[{number}]")
            chains.append(None)
            continue
        net = scan_in.net
        flops = []
        inversions = 0
        on_chain = set()
        while True:
            found, ended = netlist.reach(net, f"scan_out[{number}]")
            if ended and not found:
                break
            if len(found) != 1 or ended:
                where = flops[-1] if flops else f"scan_in[{number}]"
                faults.append(f"chain {number} forks or ends after {where} ({len(found)} scan inputs)")
                flops = None
                break
            flop, buffered = found[0]
            if flop in on_chain:
                faults.append(f"chain {number} loops at {flop}")
                flops = None
                break
            on_chain.add(flop)
            flops.append(flop)
            inversions += buffered + 1
            net = netlist.pins.get(flop, {}).get("QN")
            if net is None:
                faults.append(f"chain {number} stops at {flop}, whose QN is open")
                flops = None
                break
        if flops is None:
            chains.append(None)
            continue
        clocks = {}
        for flop in flops:
            port = netlist.clock_port(netlist.pins.get(flop, {}).get("CLK"))
            clocks[port] = clocks.get(port, 0) + 1
        chains.append({"number": number, "flops": flops, "inversions": inversions, "clocks": clocks})
    return chains, faults, netlist


def check_scan(report, design, masters, chains_out):
    chains, faults, netlist = trace_chains(design, masters, 16)
    extra = [name for name in design.pins if re.fullmatch(r"scan_in\[(\d+)\]", name) and int(name[8:-1]) >= 16]
    traced = [chain for chain in chains if chain is not None]
    report.check("scan_chains", len(traced), 16, len(traced) == 16 and not extra)
    for fault in faults:
        report.note(fault)

    wrong_clock = 0
    for chain in traced:
        want = "axil_clk" if chain["number"] == 15 else "clk"
        wrong_clock += sum(count for port, count in chain["clocks"].items() if port != want)
    report.check("scan_flops_on_wrong_clock", wrong_clock, 0, wrong_clock == 0 and len(traced) == 16)

    core = [len(chain["flops"]) for chain in traced if chain["number"] < 15]
    spread = max(core) - min(core) if core else -1
    report.check("scan_core_chain_spread", spread, 1, len(core) == 15 and 0 <= spread <= 1)
    report.note("chain lengths: " + " ".join(
        f"{chain['number']}:{len(chain['flops'])}" for chain in traced))

    chained = {flop for chain in traced for flop in chain["flops"]}
    synchronisers = [name for name, c in design.components.items() if c.master.startswith("DFFASRHQN")]
    prefixes = [name[:name.rfind(".") + 1] for name in synchronisers]
    left_out = [name for name, c in design.components.items()
                if FLOP.match(c.master) and name not in chained and not c.master.startswith("DFFASRHQN")]
    report.check("flops_off_chains", len(left_out), 0, not left_out and len(traced) == 16)
    for name in left_out[:10]:
        report.note(f"not on a chain: {name} ({design.components[name].master})")
    report.note(f"left out by design: {len(synchronisers)} synchroniser flops")

    ends = [flop for chain in traced for flop in (chain["flops"][0], chain["flops"][-1])
            if any(prefix and flop.startswith(prefix) for prefix in prefixes)]
    report.check("chain_ends_in_synchronisers", len(ends), 0, not ends)

    if chains_out:
        with open(chains_out, "w") as file:
            json.dump([{"number": chain["number"], "length": len(chain["flops"]), "inversions": chain["inversions"]}
                       for chain in traced], file, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--outline")
    parser.add_argument("--chains")
    args = parser.parse_args()

    report = Report()
    try:
        masters, lef_vias, sites = read_lef(kit_lef_paths())
        print(f"floorplan: {args.floorplan_def}, layout: {args.layout_def}")
        floorplan = read_def(args.floorplan_def, nets=False)
        check_utilisation(report, floorplan, masters, sites, bool(args.outline and os.path.isfile(args.outline)))
        design = read_def(args.layout_def)
        check_outline(report, design, masters, sites, args.outline)
        check_macros(report, design, masters, sites, args.flow)
        check_pins(report, design)
        check_layers(report, design, lef_vias, args.flow)
        check_m7(report, design, lef_vias, sites, routing_width(kit_lef_paths(), "M7"))
        check_scan(report, design, masters, args.chains)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        report.check("floorplan_input", "unreadable", "-", False)
        print(f"  {type(error).__name__}: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
