import sys

import klayout.db as db
import klayout.lay as lay

placement_file, png_file = sys.argv[1], sys.argv[2]

# UNIT COLOURS
colors = {
    "u_lane": 0x4a7fd0,
    "u_broadcast": 0x2ab0b0,
    "u_import": 0x6cbf4a,
    "u_export": 0xe0a030,
    "u_merge": 0xc04ac0,
    "u_formatter": 0xe05050,
    "u_tower_acc": 0x8a5a2a,
    "u_plate_acc": 0xb07a40,
    "u_sequencer": 0x707070,
    "u_csr": 0x40c080,
    "u_axi": 0x208040,
    "u_plate_store": 0x9090d0,
}
other = 0xa0a0a0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ntm")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


# SHAPES
for line in open(placement_file):
    words = line.split()
    kind = words[0]
    if kind in ("die", "core", "pin"):
        top.shapes(layer_for(kind)).insert(box(words[1:5]))
    elif kind == "macro":
        outline = box(words[1:5])
        top.shapes(layer_for("macro")).insert(outline)
        edge = outline.left if words[5] == "west" else outline.right - 1.0
        top.shapes(layer_for("macro_pins")).insert(db.DBox(edge, outline.bottom, edge + 1.0, outline.top))
    else:
        name = kind if kind in colors else "other"
        top.shapes(layer_for(name)).insert(box(words[1:5]))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ntm"
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (layout.get_info(layer).layer)
    properties.name = name
    if name in ("die", "core"):
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
    elif name == "macro":
        properties.frame_color = 0x202020
        properties.fill_color = 0x505050
        properties.dither_pattern = 0
    elif name in ("macro_pins", "pin"):
        properties.frame_color = 0xffcc00
        properties.fill_color = 0xffcc00
        properties.dither_pattern = 0
    else:
        color = colors.get(name, other)
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
