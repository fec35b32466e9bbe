"""Draws a placed or routed block from a box dump, with flops coloured by unit."""
import argparse
import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_in": 0x1f77b4, "u_acs_a": 0xd62728, "u_tbu": 0x2ca02c, "u_dly": 0x9467bd,
    "u_acs_b": 0xff7f0e, "u_pcu": 0x8c564b, "u_rmu": 0xe377c2, "u_mon": 0x7f7f7f,
    "u_csr": 0x17becf, "u_rst_sync": 0xbcbd22, "top": 0xd0d0d0,
}

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sova_dec")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


die = None
with open(args.boxes) as handle:
    for line in handle:
        kind, unit, x0, y0, x1, y1 = line.split()
        if kind == "pin" and unit in ("VDD", "VSS"):
            continue
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
            target = "die"
        elif kind == "macro":
            target = "macro"
        elif kind == "pin":
            target = "pin"
        else:
            target = unit if unit in COLOURS else "top"
        top.shapes(layer(target)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name, number in layers.items():
    info = layout.get_info(number)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.transparent = True
    elif name == "macro":
        properties.fill_color = 0x9ab0c8
        properties.frame_color = 0x1f3b5a
        properties.dither_pattern = 0
    elif name == "pin":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    else:
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(2.0, 2.0) if die else top.dbbox())
height = int(args.width * (die.height() + 4.0) / (die.width() + 4.0)) if die else args.width // 2
view.save_image(args.png, args.width, height)
