#!/usr/bin/env python3
"""Cell power by class and by unit, from scripts/power_classes.tcl.

    power_table.py --classes CLASSES.tsv [--instances SIGNOFF.tsv]
                   [--activity ACTIVITY.tcl] [--label NAME]

CLASSES.tsv is what power_classes.tcl wrote for one layout. With
--instances, the sign-off power run's own instances.tsv of the same layout
is read too: the cells' total must agree with it within 0.5% (the SRAMs
are left out of the comparison, since sign-off reads them from copies of
their Liberty files of its own), and the table then gives sign-off's figures for every class; the
register split into clock pin and data keeps the shares that
power_classes.tcl found. With --activity, the share of register clock
edges that the clock gates stop in the workload is printed.

Cell power is the whole of it less the SRAMs' Liberty power; sign-off's
power_mw also holds the SRAM estimates of the limits (power.macro_mw),
which lie outside both. Exits 1 if an input is missing, a line cannot be
read, or the totals disagree.
"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("clock_buffer", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "logic"),
    ("hold_buffer", "hold buffers"),
    ("repair_buffer", "other repair buffers"),
    ("port_buffer", "port buffers"),
]


def fail(message):
    print(f"POWER_TABLE FAIL: {message}")
    sys.exit(1)


def read_classes(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[:3] != ["instance", "cell", "class"]:
                fail(f"{path}: unexpected header {header}")
            continue
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["total_w"] = float(row["total_w"])
            row["clock_pin_w"] = float(row["clock_pin_w"]) if row["clock_pin_w"] else None
        except ValueError:
            fail(f"{path} line {number}: unreadable number")
        if row["class"] == "register" and row["clock_pin_w"] is None:
            fail(f"{path} line {number}: register without its clock pin part")
        rows[row["instance"]] = row
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_instances(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, expected 6")
        try:
            power[fields[0]] = float(fields[5])
        except ValueError:
            fail(f"{path} line {number}: unreadable number")
    return power


def gating_share(path, registers):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        # Only the table of pins is read; the lines that apply it are the
        # sign-off tool's own.
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}: unreadable line {line.strip()[:80]}")
        density[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in density:
        fail(f"{path}: no activity for clk")
    root = density["clk"]
    edges = []
    for name in registers:
        key = f"{name}.CLK"
        if key not in density:
            fail(f"{path}: no activity for {key}")
        edges.append(density[key] / root)
    stopped = 1.0 - sum(edges) / len(edges)
    free = sum(1 for share in edges if share > 0.99)
    return stopped, free, len(edges)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--classes", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rows = read_classes(args.classes)
    source = "power_classes.tcl"
    if args.instances:
        signoff = read_instances(args.instances)
        # The SRAMs' own figure depends on the Liberty copies that sign-off
        # makes of them, so the cells alone are compared.
        ours = sum(r["total_w"] for r in rows.values() if r["class"] != "sram")
        theirs = sum(signoff[name] for name, r in rows.items() if name in signoff and r["class"] != "sram")
        missing = [name for name in rows if name not in signoff]
        if missing:
            fail(f"{len(missing)} instances not in {args.instances}, such as {missing[0]}")
        if abs(ours - theirs) > 0.005 * theirs:
            fail(f"cells {ours * 1e3:.3f} mW here, {theirs * 1e3:.3f} mW in sign-off's table")
        for name, row in rows.items():
            scale = signoff[name] / row["total_w"] if row["total_w"] > 0 else 1.0
            if row["clock_pin_w"] is not None:
                row["clock_pin_w"] *= scale
            row["total_w"] = signoff[name]
        source = f"sign-off's instances.tsv (cells {ours * 1e3:.2f} mW here, {theirs * 1e3:.2f} mW there)"

    by_class = collections.Counter()
    count = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    sram = 0.0
    for row in rows.values():
        kind = row["class"]
        if kind == "sram":
            sram += row["total_w"]
            continue
        if kind == "register":
            parts = {"register_clock": row["clock_pin_w"], "register_data": row["total_w"] - row["clock_pin_w"]}
            count["register_clock"] += 1
            count["register_data"] += 1
        else:
            parts = {kind: row["total_w"]}
            count[kind] += 1
        for key, value in parts.items():
            by_class[key] += value
            by_unit[row["unit"]][key] += value
    unknown = set(by_class) - {key for key, _ in CLASSES}
    if unknown:
        fail(f"classes without a row: {sorted(unknown)}")
    cells = sum(by_class.values())

    print(f"Cell power by class{' (' + args.label + ')' if args.label else ''}, from {source}")
    print(f"{'class':24s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for key, label in CLASSES:
        print(f"{label:24s} {count[key]:7d} {by_class[key] * 1e3:8.2f} {100 * by_class[key] / cells:5.1f}%")
    print(f"{'cell power':24s} {sum(count[k] for k, _ in CLASSES) - count['register_data']:7d} {cells * 1e3:8.2f}")
    print(f"{'SRAM Liberty power':24s} {'':7s} {sram * 1e3:8.2f}")
    print()
    print("Cell power by unit (registers, gates and the roots of gated branches carry unit")
    print("names; synthesis flattens the logic, so logic, repair cells and the shared tree")
    print("count as unnamed)")
    print(f"{'unit':22s} {'mW':>8s} {'reg clock':>9s} {'reg data':>9s} {'gates':>7s} {'tree':>7s} {'logic':>7s} {'other':>7s}")
    named = ("register_clock", "register_data", "clock_gate", "clock_buffer", "logic")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        parts = by_unit[unit]
        other = sum(v for k, v in parts.items() if k not in named)
        print(f"{unit:22s} {sum(parts.values()) * 1e3:8.2f} {parts['register_clock'] * 1e3:9.2f} "
              f"{parts['register_data'] * 1e3:9.2f} {parts['clock_gate'] * 1e3:7.2f} {parts['clock_buffer'] * 1e3:7.2f} "
              f"{parts['logic'] * 1e3:7.2f} {other * 1e3:7.2f}")
    if args.activity:
        registers = [name for name, row in rows.items() if row["class"] == "register"]
        stopped, free, total = gating_share(args.activity, registers)
        print()
        print(f"Register clock edges stopped by the clock gates in the workload: {100 * stopped:.1f}%; "
              f"{free} of {total} registers see every edge")


if __name__ == "__main__":
    main()
