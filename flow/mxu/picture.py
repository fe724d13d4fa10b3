import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# colour of each group of boxes, drawn in this order
colours = {
    "die": 0xffffff,
    "tile": 0x9ab0c8,
    "bank": 0xc8b48c,
    "region": 0xeeeeee,
    "fill_slice": 0x2e8b57,
    "control": 0x8a2be2,
    "center": 0xd2691e,
    "buffer": 0x1e90ff,
    "other": 0x555555,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mxu")
layers = {group: layout.layer(index, 0) for index, group in enumerate(colours)}

with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            sys.exit(f"picture: cannot read '{line.strip()}'")
        x1, y1, x2, y2 = (int(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for group, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(group)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if group not in ("die", "region") else 0x888888
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1500
die = top.bbox()
view.save_image(png_file, width, int(width * die.height() / die.width()) + 20)
