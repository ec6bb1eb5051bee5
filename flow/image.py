import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# kind: drawing order, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
styles = {
    "die": (0, 0xFFFFFF, 0x000000, 1),
    "core": (1, 0xF4F4F4, 0x808080, 0),
    "m5": (2, 0xD8C8F0, 0xD8C8F0, 0),
    "m6": (3, 0xF0D8C8, 0xF0D8C8, 0),
    "sram": (4, 0x9AA3AD, 0x3B4550, 0),
    "tap": (5, 0xB0B0B0, 0xB0B0B0, 0),
    "logic": (6, 0x5DA05D, 0x3D803D, 0),
    "buffer": (7, 0xE09A3A, 0xC07A1A, 0),
    "flop": (8, 0x3A6FD8, 0x1A4FB8, 0),
    "gate": (9, 0xD83A3A, 0xB81A1A, 0),
    "pin": (10, 0xC00000, 0xC00000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(order + 1, 0) for kind, (order, _, _, _) in styles.items()}
with open(shapes_file) as lines:
    for line in lines:
        kind, *box = line.split()
        x1, y1, x2, y2 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (order, fill, frame, dither) in sorted(styles.items(), key=lambda item: item[1][0]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = top.dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
height = int(width * die.height() / die.width()) + 40
view.save_image(png_file, width, height)
