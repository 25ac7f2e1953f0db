import os

import pya

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS_DIR"]
design = os.environ.get("DESIGN_TOP", "cooktown_lfs")
memories = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]

# LAYOUT FROM THE DEF
# The LEF paths are given in full, because the technology file counts its
# own from the DEF's folder and would lose the vias without an error.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + [f"{platform}/lef/{memory}.lef" for memory in memories]

# The top of the two-lane derivative holds the hardened lane, whose
# abstract and layout come from its own build.
lane_views = os.environ.get("LANE_VIEWS", "")
lane_gds = os.environ.get("LANE_GDS", "")
if lane_views:
    options.lefdef_config.lef_files += [f"{lane_views}/lfs_lane.lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{results}/final.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells that the kit's GDS holds are emptied and filled again from it,
# and the vias of the DEF stay as they are. The SRAMs have no layout in the
# kit and keep the outline and pins of their LEF, as black boxes.
cell_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
kit_cells = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for path in cell_files:
    layout.read(path)
if lane_gds:
    lane = layout.cell("lfs_lane")
    if lane is None:
        raise SystemExit("the top holds no lfs_lane")
    lane.clear()
    layout.read(lane_gds)

used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and name not in memories)
if missing:
    raise SystemExit(f"cells without a layout: {', '.join(missing)}")

# WRITE
# Only the top and the cells under it are written, so that the kit's
# unused cells stay out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(f"{results}/final.gds")
print(f"Wrote {results}/final.gds with {layout.cells()} cells")
