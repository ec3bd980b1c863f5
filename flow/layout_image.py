import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += ["fakeram_256x128.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.special_routing_suffix = ".SPECIAL"
config.produce_labels = False
config.produce_pin_names = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cells and macros show by their outlines, with signal wiring on M2 to M7 once there is any. The
# cells' own shapes and the power grid are left out, so that the placement stays visible.
routing = {"M2": 0xff4040, "M3": 0x40c040, "M4": 0xc0a000, "M5": 0xc040c0, "M6": 0x40c0c0, "M7": 0x808080}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    base = name.split(".")[0].split("/")[0].split(" ")[0]
    if "OUTLINE" in name.upper():
        properties.visible = True
        properties.fill_color = 0x3050a0
        properties.frame_color = 0x203060
        properties.dither_pattern = 2
    elif base in routing and name == base:
        properties.visible = True
        properties.fill_color = routing[base]
        properties.frame_color = routing[base]
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1400, 1000)
