import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
vts = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
build = os.environ["TOP_BUILD"]
step = os.environ["STEP"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, f"asap7sc7p5t_28_{vts[vt]}_1x_220121a.lef") for vt in os.environ["TOP_VTS"].split()
] + [os.path.join(platform, "fakeram7_64x256.lef"), os.path.abspath(os.environ["TILE_LEF"])]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
for key in ("text-visible", "cell-box-flag", "grid-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(os.path.join(build, step + ".def"), options, True)
view.max_hier()
layout = view.cellview(0).layout()

# Cells and macros are drawn as outlines with their pins. The supply straps would hide the rest.
colours = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xd04040, "M7.BLK": 0xd04040,
           "M4.PIN": 0x2060d0, "M5.PIN": 0x20a040, "M6.PIN": 0xc08000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "OUTLINE" else 2
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
box = view.box()
view.save_image(os.path.join(build, step + ".png"), width, max(1, int(width * box.height() / box.width())))
print("image:", os.path.join(build, step + ".png"))
