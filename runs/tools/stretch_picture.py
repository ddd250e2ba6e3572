"""Picture of a window dumped by window_dump.tcl: trunk wires by layer in
full colour, other wires pale, cells outlined.

Usage: stretch_picture.py DUMP IMAGE
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, image_file = sys.argv[1], sys.argv[2]
styles = {
    "cell": (0xffffff, 0x808080),
    "other met1": (0xc8d4f0, 0xc8d4f0),
    "other met2": (0xf0c8c8, 0xf0c8c8),
    "other met3": (0xc8f0c8, 0xc8f0c8),
    "other met4": (0xf0e0c0, 0xf0e0c0),
    "trunk met1": (0x2050e0, 0x2050e0),
    "trunk met2": (0xe02020, 0xe02020),
    "trunk met3": (0x20a020, 0x20a020),
    "trunk met4": (0xe09000, 0xe09000),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}
window = None
with open(dump_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "window":
            window = db.DBox(*(float(value) for value in fields[1:5]))
            continue
        name = "cell" if fields[0] == "cell" else " ".join(fields[:2])
        corners = fields[1:5] if fields[0] == "cell" else fields[2:6]
        if name in layers:
            top.shapes(layers[name]).insert(db.DBox(*(float(value) for value in corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (name, (fill, frame)) in enumerate(styles.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "cell" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(image_file, 800, int(800 * window.height() / window.width()))
