"""Layout picture from the text that layout_dump.tcl writes: outline, cells, flops and macros."""
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["outline", "cell", "flop", "macro"], 1)}

with open(source) as text:
    for line in text:
        fields = line.split()
        if fields[0] == "outline":
            values = [float(value) for value in fields[1:]]
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers["outline"]).insert(db.DPath(points + points[:1], 0.6))
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colours = {"outline": 0x000000, "cell": 0x9db8d9, "flop": 0x2f5f98, "macro": 0xd98c2b}
for name, number in (("outline", 1), ("cell", 2), ("flop", 3), ("macro", 4)):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 700)
