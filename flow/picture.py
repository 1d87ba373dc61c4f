import sys

import klayout.db as db
import klayout.lay as lay

# each line of the box file is "kind x1 y1 x2 y2" in um, the die first
colors = {
    "die": "#000000",
    "macro": "#8c8c8c",
    "halo": "#d9d9d9",
    "blockage": "#f2d7a6",
    "band": "#f4b6b6",
    "logic": "#4f9a4f",
    "register": "#3b6fb6",
    "band_register": "#c0392b",
    "buffer": "#e08a1e",
    "physical": "#b0b0b0",
    "pin": "#6a1b9a",
}
order = ["die", "band", "blockage", "halo", "macro", "physical", "logic", "buffer", "register", "band_register", "pin"]

boxes_file, png = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(order)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
        if kind == "pin":
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            x1, y1, x2, y2 = x - 150, y - 300, x + 150, y + 300
        shape = db.Box(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], 200))
        else:
            top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for kind in order:
    node = lay.LayerPropertiesNode()
    node.source = f"{order.index(kind)}/0@1"
    node.fill_color = int(colors[kind][1:], 16)
    node.frame_color = int(colors[kind][1:], 16)
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
height = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
view.save_image(png, width, height)
