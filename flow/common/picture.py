import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
stream = sys.argv[4] if len(sys.argv) > 4 else None
shown = sys.argv[5].split() if len(sys.argv) > 5 else None

# LAYOUT
# One layer for each kind of box, drawn in this order.
styles = {
    "physical": (0xC8C8C8, 1),
    "logic": (0x4C78A8, 1),
    "buffer": (0x54A24B, 1),
    "flop": (0xF58518, 1),
    "macro": (0x606060, 2),
    "soft": (0xE45756, 3),
    "hard": (0xB00000, 1),
    "die": (0x000000, 0),
}

# ROUTING
# With a GDS, the wires of the top cell are drawn over the cells, one colour a
# metal (ASAP7 layer numbers).
metals = {"M2": (20, 0x2CA02C), "M3": (30, 0xD62728), "M4": (40, 0x9467BD), "M5": (50, 0x17BECF),
          "M6": (60, 0xBCBD22), "M7": (70, 0x8C564B)}
if shown:
    metals = {name: metal for name, metal in metals.items() if name in shown}
if stream:
    styles = {kind: (0xE0E0E0, 1) if kind in ("logic", "buffer", "flop", "physical") else style
              for kind, style in styles.items()}
    styles.update({name: (colour, 1) for name, (number, colour) in metals.items()})
    styles["die"] = (0x000000, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
units = 1000
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        if kind == "units":
            units = int(corners[0])
            continue
        x1, y1, x2, y2 = (int(value) for value in corners)
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], 300))
        else:
            shapes.insert(db.Box(x1, y1, x2, y2))

if stream:
    routed = db.Layout()
    routed.read(stream)
    source = routed.top_cell()
    scale = db.ICplxTrans(routed.dbu * units)
    for name, (number, colour) in metals.items():
        index = routed.find_layer(number, 0)
        if index is not None:
            top.shapes(layers[name]).insert(source.shapes(index), scale)

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false")):
    view.set_config(name, value)
view.clear_layers()
for index, (kind, (colour, pattern)) in enumerate(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(picture, width, int(width * box.height() / box.width()))
