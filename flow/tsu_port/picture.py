# ==============================================================================
# picture.py: renders the boxes from picture.tcl as a PNG
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Kind, fill colour, frame colour
styles = [
    ("core", 0xF4F4F4, 0x808080),
    ("logic", 0xC8C8C8, 0xC8C8C8),
    ("tap", 0x606060, 0x606060),
    ("scan_rx", 0x2E6FD8, 0x2E6FD8),
    ("scan_tx", 0xD8552E, 0xD8552E),
    ("scan_core", 0x2E9E4A, 0x2E9E4A),
    ("flop_rx", 0x0B2E6B, 0x0B2E6B),
    ("flop_tx", 0x6B1E0B, 0x6B1E0B),
    ("flop_core", 0x0B4F1E, 0x0B4F1E),
    ("flop_", 0x000000, 0x000000),
    ("strap_M5", 0xB070D0, 0xB070D0),
    ("strap_M6", 0xE0A030, 0xE0A030),
    ("pin", 0xFF00FF, 0xFF00FF),
    ("die", 0xFFFFFF, 0x000000),
]

layout = db.Layout()
top = layout.create_cell("picture")
layers = {}
for index, (kind, _, _) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes_file) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "dbu":
            layout.dbu = 1.0 / int(words[1])
            continue
        if words[0] not in layers:
            continue
        x0, y0, x1, y1 = map(int, words[1:5])
        top.shapes(layers[words[0]]).insert(db.Box(x0, y0, x1, y1))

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
    props.dither_pattern = 1 if kind in ("die",) else 0
    props.transparent = kind.startswith("strap")
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 1200)
