import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="static drop map of one supply net from a grid analysis voltage file")
parser.add_argument("voltages", help="CSV with x, y (um) and voltage columns, one row a node or pin")
parser.add_argument("net")
parser.add_argument("png")
parser.add_argument("--level", default="")
parser.add_argument("--supply", type=float, default=0.7, help="the rail's nominal voltage")
parser.add_argument("--scale", type=float, default=1.25, help="load factor also given in the legend")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um")
parser.add_argument("--bins", type=int, default=120, help="bins along the longer side")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()


def column(header, *keys):
    for index, name in enumerate(header):
        lowered = name.strip().lower()
        if any(lowered == key or lowered.startswith(key + " ") or lowered.startswith(key + "_") for key in keys):
            return index
    return None


# voltage file
with open(arguments.voltages, newline="") as table:
    rows = csv.reader(table)
    header = next(rows, [])
    x_column = column(header, "x", "x location")
    y_column = column(header, "y", "y location")
    volt_column = column(header, "voltage", "v", "volts")
    instance_column = column(header, "instance", "node", "name")
    if None in (x_column, y_column, volt_column):
        sys.exit(f"error: {arguments.voltages}: no x, y and voltage columns in the header {header}")
    ground = arguments.net.upper() in ("VSS", "GND")
    points = []
    for row in rows:
        if not row:
            continue
        try:
            x, y, volts = float(row[x_column]), float(row[y_column]), float(row[volt_column])
        except (ValueError, IndexError):
            sys.exit(f"error: {arguments.voltages}: unreadable row {row}")
        drop = volts if ground else arguments.supply - volts
        points.append((x, y, 1e3 * drop, row[instance_column] if instance_column is not None else ""))
if not points:
    sys.exit(f"error: {arguments.voltages} holds no node")

# bins, each showing the worst drop of its nodes
if arguments.die:
    x_low, y_low, x_high, y_high = 0.0, 0.0, *arguments.die
else:
    x_low, x_high = min(p[0] for p in points), max(p[0] for p in points)
    y_low, y_high = min(p[1] for p in points), max(p[1] for p in points)
size = max(x_high - x_low, y_high - y_low) / arguments.bins
columns = max(1, int((x_high - x_low) / size + 0.999))
lines = max(1, int((y_high - y_low) / size + 0.999))
worst_bin = {}
for x, y, drop, _ in points:
    key = (min(columns - 1, int((x - x_low) / size)), min(lines - 1, int((y - y_low) / size)))
    worst_bin[key] = max(drop, worst_bin.get(key, drop))
worst = max(points, key=lambda point: point[2])
best = min(point[2] for point in points)

# twelve steps from blue through green and yellow to red
steps = 12
palette = []
for step in range(steps):
    t = step / (steps - 1)
    if t < 0.5:
        red, green, blue = 0, int(510 * t), int(255 * (1 - 2 * t))
    else:
        red, green, blue = int(510 * (t - 0.5)), int(255 * (2 - 2 * t)), 0
    palette.append((red << 16) | (green << 8) | blue)
top_drop = worst[2] if worst[2] > 0 else 1.0

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
layers = [layout.layer(step, 0) for step in range(steps)]
outline = layout.layer(steps, 0)
labels = layout.layer(steps + 1, 0)


def box(layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


for (i, j), drop in worst_bin.items():
    step = min(steps - 1, max(0, int(steps * drop / top_drop)))
    box(layers[step], x_low + i * size, y_low + j * size, x_low + (i + 1) * size, y_low + (j + 1) * size)
width = x_high - x_low
height = y_high - y_low
line = width / 300
cell.shapes(outline).insert(db.DPath([db.DPoint(x_low, y_low), db.DPoint(x_high, y_low), db.DPoint(x_high, y_high),
                                      db.DPoint(x_low, y_high), db.DPoint(x_low, y_low)], line))
mark = 2 * size
cell.shapes(outline).insert(db.DPath([db.DPoint(worst[0] - mark, worst[1]), db.DPoint(worst[0] + mark, worst[1])], line))
cell.shapes(outline).insert(db.DPath([db.DPoint(worst[0], worst[1] - mark), db.DPoint(worst[0], worst[1] + mark)], line))

# legend beside the map: drop at the analysed load and at the scaled load
text_size = height / 40
legend_x = x_high + width * 0.05
step_height = height / (steps + 2)
for step in range(steps):
    y = y_low + step * step_height
    box(layers[step], legend_x, y, legend_x + step_height, y + step_height * 0.9)
    low = top_drop * step / steps
    text = f"{low:.2f} mV, {100 * low / 1e3 / arguments.supply:.2f}% ({arguments.scale:g}x {arguments.scale * 100 * low / 1e3 / arguments.supply:.2f}%)"
    cell.shapes(labels).insert(db.DText(text, db.DTrans(db.DVector(legend_x + 1.3 * step_height, y + 0.2 * step_height)), text_size, -1))
heading = f"worst drop of each bin, at virus power ({arguments.scale:g} times)"
cell.shapes(labels).insert(db.DText(heading, db.DTrans(db.DVector(legend_x, y_low + steps * step_height + 0.3 * step_height)), text_size, -1))
title = (f"{arguments.level} {arguments.net}: worst {worst[2]:.2f} mV ({100 * worst[2] / 1e3 / arguments.supply:.2f}%) "
         f"at ({worst[0]:.1f}, {worst[1]:.1f}) um, least {best:.2f} mV")
cell.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(x_low, y_high + height * 0.03)), text_size, -1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.clear_layers()
for index in range(steps + 2):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    color = palette[index] if index < steps else 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x_low - width * 0.02, y_low - height * 0.04, legend_x + width * 0.75, y_high + height * 0.1))
aspect = (height * 1.14) / (width * 1.77)
view.save_image(arguments.png, arguments.width, max(200, int(arguments.width * aspect)))
print(f"{arguments.level} {arguments.net}: {len(points)} nodes, worst drop {worst[2]:.2f} mV "
      f"({100 * worst[2] / 1e3 / arguments.supply:.3f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um {worst[3]}, map {arguments.png}")
