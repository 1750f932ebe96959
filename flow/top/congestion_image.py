import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
vts = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
build = os.environ["TOP_BUILD"]
report = os.environ["REPORT"]
output = os.environ["IMAGE"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, f"asap7sc7p5t_28_{vts[vt]}_1x_220121a.lef") for vt in os.environ["TOP_VTS"].split()
] + [os.path.join(platform, "fakeram7_64x256.lef"), os.path.abspath(os.environ["TILE_LEF"])]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
for key in ("text-visible", "cell-box-flag", "grid-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.load_layout(os.path.join(build, "2_floorplan.def"), options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# OVERFLOW
# Each congested gcell of the report is drawn on one of two layers, by direction.
layers = {"Horizontal": layout.layer(db.LayerInfo(1000, 0, "OVERFLOW_H")),
          "Vertical": layout.layer(db.LayerInfo(1001, 0, "OVERFLOW_V"))}
pattern = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
count = 0
with open(report) as handle:
    for match in pattern.finditer(handle.read()):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        top.shapes(layers[match.group(1)]).insert(db.DBox(x0, y0, x1, y1))
        count += 1

colours = {"OUTLINE": 0x404040, "OVERFLOW_H": 0xd02020, "OVERFLOW_V": 0x2040d0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    if name in ("OVERFLOW_H", "OVERFLOW_V"):
        properties.visible = True
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
box = view.box()
view.save_image(output, width, max(1, int(width * box.height() / box.width())))
print(f"image: {output}, {count} congested gcells")
