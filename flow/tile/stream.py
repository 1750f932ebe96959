import os
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# LEF AND LAYER MAP
# The kit's technology file names its LEF relative to the DEF's folder, so
# the paths are given absolute here. A missing LEF costs the vias silently.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"ERROR: no cell {design} in the DEF")

# CELL LAYOUTS
# Cells read from the DEF carry LEF outlines only and are emptied before the
# kit's GDS is merged in, so each keeps its name as an instance.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform_dir, "gds", name))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name != design and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"stream {design}: {result.cells()} cells, {vias} via cells, {errors} errors")
if errors:
    sys.exit(1)
result.write(os.environ["GDS"])
