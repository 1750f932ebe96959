import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "tcu_top"
tile = "tcu_tile"
vts = {"LVT": "L", "SLVT": "SL", "RVT": "R"}

# LEF AND LAYER MAP
# The kit's technology file names its LEF relative to the DEF's folder, so the paths are given
# absolute here. A missing LEF costs the vias silently.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vts[vt]}_1x_220121a.lef") for vt in os.environ["TOP_VTS"].split()
] + [
    os.path.join(platform_dir, "lef", "fakeram7_64x256.lef"),
    os.path.abspath(os.environ["TILE_LEF"]),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"ERROR: no cell {design} in the DEF")

# CELL LAYOUTS
# Standard cells and the tile are emptied and filled from their GDS. The banks have no layout in
# the kit and keep their LEF pins and obstructions.
library = set()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells = pya.Layout()
    cells.read(os.path.join(platform_dir, "gds", name))
    library.update(cell.name for cell in cells.each_cell())
for cell in layout.each_cell():
    if cell.name in library or cell.name == tile:
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform_dir, "gds", name))

# The tile's GDS carries the same standard cells, which are dropped from it, and its own vias,
# which are renamed so that they cannot merge with the top's.
tile_layout = pya.Layout()
tile_layout.read(os.environ["TILE_GDS"])
if tile_layout.cell(tile) is None:
    sys.exit(f"ERROR: no cell {tile} in {os.environ['TILE_GDS']}")
for cell in tile_layout.each_cell():
    if cell.name in library:
        cell.clear()
    elif cell.name != tile:
        tile_layout.rename_cell(cell.cell_index(), f"{tile}_{cell.name}")
merged = os.environ["GDS"] + ".tile.gds"
tile_layout.write(merged)
layout.read(merged)
os.remove(merged)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
banks = 0
for cell in result.each_cell():
    if cell.name == "fakeram7_64x256":
        banks += 1
        continue
    if cell.name != design and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
tile_cell = result.cell(tile)
if tile_cell is None or tile_cell.bbox().width() == 0:
    print(f"ERROR: {tile} has no layout")
    errors += 1
else:
    box = tile_cell.bbox()
    print(f"stream {tile}: {box.width() * result.dbu:.3f} x {box.height() * result.dbu:.3f} um")

vias = sum(1 for cell in result.each_cell() if cell.name.upper().startswith("VIA"))
print(f"stream {design}: {result.cells()} cells, {vias} via cells, {banks} bank cell from LEF, {errors} errors")
if errors:
    sys.exit(1)
result.write(os.environ["GDS"])
