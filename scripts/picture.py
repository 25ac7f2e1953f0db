#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

from layout import CheckError, kit_lef_paths, read_lef

# SRAM groups by instance name
GROUPS = [
    ("band store", r"^u_band\.g_bank\[\d+\]\.", "#f0a04b"),
    ("parameter store", r"\.u_par_\d\.", "#a77bca"),
    ("deblock store", r"(^|\.)u_dbs_\d\.", "#e0605a"),
    ("hardened lane", r"^g_lane\[\d+\]\.u_lane$", "#7fa6d9"),
]

# Cell area per tile, by upper bound
DENSITY_LEVELS = [(0.4, "#f1f5ea"), (0.6, "#d6e6c3"), (0.8, "#b3d197"), (numpy.inf, "#8cba6c")]

BAND_COLOUR = "#2b62c4"
BAND_TINT = 0.45
INK = "#202020"
WHITE = "#ffffff"

TILE = 5.4  # twenty rows
TEXT_HEIGHT = 5.0
MARGIN = 4.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1080)
    parser.add_argument("--lef", action="append", default=[], help="a hardened level's abstract")
    return parser.parse_args()


# READING
def read_layout(def_path, extra_lefs=()):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = kit_lef_paths() + list(extra_lefs)
    config.read_lef_with_def = False
    for name in ("produce_routing", "produce_special_routing", "produce_pins", "produce_lef_pins",
                 "produce_obstructions", "produce_via_geometry", "produce_labels", "produce_lef_labels",
                 "produce_net_names"):
        setattr(config, name, False)
    config.produce_blockages = True
    config.instance_property_name = 1
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def group_of(name):
    for index, (_, pattern, _) in enumerate(GROUPS):
        if re.search(pattern, name):
            return index
    raise CheckError(f"SRAM {name} belongs to no group")


def collect(layout, masters, hardened=()):
    top = layout.top_cell()
    dbu = layout.dbu
    macros = []
    centres_x, centres_y, areas = [], [], []
    for instance in top.each_inst():
        master = masters.get(instance.cell.name)
        if master is None:
            continue
        box = instance.trans * db.Box(0, 0, round(master.width / dbu), round(master.height / dbu))
        if instance.cell.name in hardened:
            # A hardened level's abstract is placed by the DEF's corner
            # without regard to its size, so its box is moved back onto
            # that corner.
            box = box.moved(instance.trans.disp.x - box.left, instance.trans.disp.y - box.bottom)
        if master.kind == "BLOCK":
            macros.append((group_of(instance.property(1)), box))
        elif master.kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            centre = box.center()
            centres_x.append(centre.x * dbu)
            centres_y.append(centre.y * dbu)
            areas.append(master.area)

    # The reserved bands are the DEF's routing blockages on M7.
    bands = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "M7.BLK":
            bands.insert(top.shapes(index))
    die = top.bbox()
    if not macros or bands.is_empty() or not areas:
        raise CheckError(f"found {len(macros)} SRAMs, {bands.count()} M7 bands and {len(areas)} cells")
    cells = (numpy.array(centres_x), numpy.array(centres_y), numpy.array(areas))
    return die, macros, bands, cells


def density_map(die, dbu, cells):
    columns = int(numpy.ceil(die.width() * dbu / TILE))
    rows = int(numpy.ceil(die.height() * dbu / TILE))
    centres_x, centres_y, areas = cells
    area, _, _ = numpy.histogram2d(centres_x, centres_y, bins=[columns, rows],
                                   range=[[0, columns * TILE], [0, rows * TILE]], weights=areas)
    return area / (TILE * TILE)


# DRAWING
def tinted(colour):
    base = numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)])
    tint = numpy.array([int(BAND_COLOUR[i:i + 2], 16) for i in (1, 3, 5)])
    mixed = numpy.round((1 - BAND_TINT) * base + BAND_TINT * tint).astype(int)
    return "#" + "".join(f"{value:02x}" for value in mixed)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def um(self, value):
        return round(value / self.layout.dbu)

    # Layers are drawn in the order they are made, the last on top.
    def layer(self, fill, frame=None, pattern=0, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, line))
        return index

    def shapes(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def text(self, layer, string, x, y, height, anchor="centre"):
        region = self.generator.text(string, self.layout.dbu, height / self.generator.dheight(),
                                     False, 0.04 * height)
        bbox = region.bbox()
        if anchor == "centre":
            region.move(-bbox.center().x, -bbox.center().y)
        else:
            region.move(-bbox.left, -bbox.center().y)
        region.move(self.um(x), self.um(y))
        self.top.shapes(layer).insert(region)
        return region.bbox()

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", WHITE)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame_colour, pattern, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame_colour[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, frame.to_dtype(self.layout.dbu), False)


# The note goes in a PNG text chunk right after the header chunk.
def mark_generated(path, note):
    with open(path, "rb") as image:
        data = image.read()
    text = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    header_end = 8 + 25
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


def main():
    args = arguments()
    masters, _, _ = read_lef(kit_lef_paths() + args.lef)
    source = read_layout(args.def_path, args.lef)
    hardened = set(read_lef(args.lef)[0]) if args.lef else set()
    die, macros, bands, cells = collect(source, masters, hardened)
    density = density_map(die, source.dbu, cells)

    picture = Picture()
    die_region = db.Region(die)
    density_layers = [(picture.layer(colour), picture.layer(tinted(colour))) for _, colour in DENSITY_LEVELS]
    macro_layers = [picture.layer(colour, INK, 0, 1) for _, _, colour in GROUPS]
    band_edge_layer = picture.layer(BAND_COLOUR)
    die_layer = picture.layer(INK, INK, 1, 3)
    plate_layer = picture.layer(WHITE, INK, 0, 1)
    ink_layer = picture.layer(INK)

    # CELL DENSITY
    tile = picture.um(TILE)
    bounds = [bound for bound, _ in DENSITY_LEVELS]
    levels = [db.Region() for _ in DENSITY_LEVELS]
    for column, row in zip(*(axis.tolist() for axis in numpy.nonzero(density > 0))):
        level = int(numpy.searchsorted(bounds, density[column, row]))
        levels[level].insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    for region, (plain, tint) in zip(levels, density_layers):
        region = region.merged() & die_region
        picture.shapes(plain, region - bands)
        picture.shapes(tint, region & bands)

    # SRAMS AND BAND EDGES
    # The SRAMs keep their own colour under a band, and only the band edges
    # cross them, so that no SRAM looks like a group of its own.
    for group, box in macros:
        picture.shapes(macro_layers[group], box)
    edges = bands.sized(picture.um(0.6), 0) - bands
    picture.shapes(band_edge_layer, edges & die_region)
    picture.shapes(die_layer, die)

    # GROUP LABELS
    present = sorted({member for member, _ in macros})
    for group, (label, _, _) in enumerate(GROUPS):
        if group not in present:
            continue
        outline = db.Box()
        members = [box for member, box in macros if member == group]
        for box in members:
            outline += box
        centre = outline.center()
        # A group in rows apart (the derivative's band store and lanes) takes
        # its label on its northmost member, not in the gap between.
        if not any(box.contains(centre) for box in members):
            centre = max(members, key=lambda box: box.top).center()
        centre = centre.to_dtype(source.dbu)
        text = picture.text(ink_layer, label, centre.x, centre.y, TEXT_HEIGHT)
        picture.shapes(plate_layer, text.enlarged(picture.um(1.2), picture.um(1.2)))

    # LEGEND
    swatch = TEXT_HEIGHT * 1.6
    gap = TEXT_HEIGHT
    row_one = -MARGIN - 2 * TEXT_HEIGHT
    row_two = row_one - 2.4 * TEXT_HEIGHT

    def key(x, y, fills, label):
        boxes = []
        for fill in fills:
            layer = picture.layer(fill, INK, 0, 1)
            box = db.Box(picture.um(x), picture.um(y - swatch / 3),
                         picture.um(x + swatch), picture.um(y + swatch / 3))
            picture.shapes(layer, box)
            boxes.append(box)
            x += swatch
        text = picture.text(ink_layer, label, x + TEXT_HEIGHT * 0.6, y, TEXT_HEIGHT, "left")
        return text.right * source.dbu + gap, boxes

    x = 0.0
    for group, (label, _, colour) in enumerate(GROUPS):
        if group in present:
            x, _ = key(x, row_one, [colour], label if label == "hardened lane" else f"{label} SRAM")
    x, (band_key,) = key(0.0, row_two, [tinted(DENSITY_LEVELS[-1][1])], "M7 band for the top level")
    inner = band_key.enlarged(-picture.um(swatch / 4), 0)
    key_edges = db.Region(inner.enlarged(picture.um(0.6), 0)) - db.Region(inner)
    picture.shapes(picture.layer(BAND_COLOUR), key_edges)
    key(x, row_two, [colour for _, colour in DENSITY_LEVELS], "standard cells, sparse to dense")

    frame = picture.top.bbox().enlarged(picture.um(MARGIN), picture.um(MARGIN))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    picture.save(args.out, frame, args.width)
    mark_generated(args.out, f"Generated by scripts/picture.py from {os.path.basename(args.def_path)}")
    print(f"Wrote {args.out}: {len(macros)} SRAMs, {bands.count()} M7 bands, {len(cells[2])} cells")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        raise SystemExit(f"ERROR: {error}")
