# ============================================================================
# picture.py
# Renders the tile boxes from picture.tcl as a PNG
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Kind, fill colour, frame colour, bottom to top
styles = [
    ("core", 0xF6F6F6, 0xA0A0A0),
    ("cell", 0xA8A8A8, 0xA8A8A8),
    ("tsu_port", 0xA9CBEA, 0x2F6DB5),
    ("fakeram_256x128", 0x9AD89A, 0x2E8B3E),
    ("trunk", 0xF08A00, 0xF08A00),
    ("gate", 0xE01E1E, 0x8C0000),
    ("tap", 0x141414, 0x141414),
    ("die", 0xFFFFFF, 0x000000),
]

# Marker sizes in pixels
# The trunk wires and the cells on them are below one pixel at README size,
# so they are drawn widened to the same pixel size at every width.
trunk_width = 5
marker_size = {"gate": 17, "tap": 8}

with open(boxes_file) as handle:
    boxes = [line.split() for line in handle]
dbu = 1.0 / int(next(words[1] for words in boxes if words[0] == "dbu"))
die = db.Box(*map(int, next(words[1:5] for words in boxes if words[0] == "die")))
pixel = die.width() / width

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("picture")
layers = {}
for index, (kind, _, _) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

for words in boxes:
    kind = words[0]
    if kind not in layers:
        continue
    box = db.Box(*map(int, words[1:5]))
    if kind == "trunk":
        box = box.enlarged(round(trunk_width * pixel / 2))
    elif kind in marker_size:
        half = round(marker_size[kind] * pixel / 2)
        box = db.Box(box.center().x - half, box.center().y - half,
                     box.center().x + half, box.center().y + half)
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()

area = die.to_dtype(dbu)
height = round(width * area.height() / area.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, area, False)
