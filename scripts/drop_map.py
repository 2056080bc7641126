# Generates runs/pictures/monkfish_ring_drop.png from the drop folders of sign-off runs (NET.voltage.csv and
# NET.current.csv), with the command that the block's first drop record gives.
import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--net", default="VSS")
parser.add_argument("--supply", type=float, default=0.0, help="the net's ideal voltage, 0.7 for VDD")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
parser.add_argument("--panel", nargs=2, action="append", metavar=("TITLE", "DROP_DIR"), required=True)
parser.add_argument("--width", type=int, default=960)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

x0, y0, x1, y1 = args.window
steps = 10
colours = [0x2c3e9e, 0x2f6fd1, 0x2fa4d9, 0x39c2a8, 0x7fcf5a, 0xc8d43c, 0xf2c12e, 0xf28e2b, 0xe3522b, 0xb3172b]


def inside(x, y):
    return x0 <= x <= x1 and y0 <= y <= y1


# READ EACH PANEL
panels = []
for title, folder in args.panel:
    pins = []
    with open(f"{folder}/{args.net}.voltage.csv") as file:
        for row in csv.DictReader(file):
            x, y = float(row["X location"]), float(row["Y location"])
            if inside(x, y):
                pins.append((x, y, abs(float(row["Voltage"]) - args.supply)))
    straps, vias = [], set()
    with open(f"{folder}/{args.net}.current.csv") as file:
        for row in csv.reader(file):
            if row[0] == "Node0 Layer":
                continue
            layer0, layer1 = row[0], row[3]
            xa, ya, xb, yb = (float(row[index]) for index in (1, 2, 4, 5))
            if not (inside(xa, ya) or inside(xb, yb)):
                continue
            if layer0 == layer1 == "M5":
                straps.append((xa, min(ya, yb), max(ya, yb)))
            elif {layer0, layer1} == {"M2", "M3"}:
                vias.add((xa, ya) if layer0 == "M3" else (xb, yb))
    if not pins:
        raise SystemExit(f"drop_map: no {args.net} pin of {folder} lies in the window")
    panels.append((title, pins, straps, vias))

top = max(v for _, pins, _, _ in panels for _, _, v in pins)
step = top / steps

# DRAW
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("drop_map")
bins = [layout.layer(1, index) for index in range(steps)]
strap_layer = layout.layer(2, 0)
via_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
frame_layer = layout.layer(5, 0)
height = y1 - y0
gap = 0.45 * height
text_size = 0.06 * height


def box(layer, left, bottom, right, upper):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, upper))


def text(string, x, y):
    cell.shapes(text_layer).insert(db.DText(string, db.DTrans(x, y)))


for index, (title, pins, straps, vias) in enumerate(panels):
    shift = -index * (height + gap) - (y0 + height)
    box(frame_layer, 0, shift + y0, x1 - x0, shift + y1)
    for x, y, volts in pins:
        level = min(int(volts / step), steps - 1)
        box(bins[level], x - x0 - 0.1, shift + y - 0.12, x - x0 + 0.1, shift + y + 0.12)
    for x, bottom, upper in straps:
        box(strap_layer, x - x0 - 0.06, shift + max(bottom, y0), x - x0 + 0.06, shift + min(upper, y1))
    for x, y in vias:
        box(via_layer, x - x0 - 0.2, shift + y - 0.2, x - x0 + 0.2, shift + y + 0.2)
    worst = max(pins, key=lambda pin: pin[2])
    label = f"{title}: worst {args.net} in the window, {worst[2] * 1e3:.2f} mV at ({worst[0]:.1f}, {worst[1]:.2f}) um"
    text(label, 0, shift + y1 + 0.3 * gap)

# LEGEND
legend_x = x1 - x0 + 2.0
legend_top = -(y0 + height) + y1
for index in range(steps):
    bottom = legend_top - (index + 1) * 0.09 * height * 1.5
    box(bins[steps - 1 - index], legend_x, bottom, legend_x + 1.5, bottom + 0.09 * height * 1.2)
    level = steps - 1 - index
    text(f"{level * step * 1e3:.1f} to {(level + 1) * step * 1e3:.1f} mV", legend_x + 2.0, bottom)
text(f"x from {x0:.0f} um, M5 straps grey, rail vias black", 0,
     -(len(panels) - 1) * (height + gap) - (y0 + height) + y0 - 0.5 * gap)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(text_size))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, colour, frame=None, dither=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# The last layer of the list is drawn on top.
show(frame_layer, 0xffffff, frame=0x000000, dither=1)
for index, layer_index in enumerate(bins):
    show(layer_index, colours[index])
show(strap_layer, 0xa0a0a0)
show(via_layer, 0x000000)
show(text_layer, 0x000000)
view.max_hier()
bounds = cell.dbbox().enlarge(0.02 * (x1 - x0), 0.1 * height)
bounds.right += 9.0
view.zoom_box(bounds)
image_height = int(args.width * bounds.height() / bounds.width()) + 20
view.save_image(args.output, args.width, image_height)
print(f"drop_map: {args.output}, {len(panels)} panels, colour step {step * 1e3:.2f} mV")
