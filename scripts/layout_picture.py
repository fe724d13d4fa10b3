"""Draws a small picture of a GDS for the run records: the routing layers of the top cell and its macros.

usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of M2 to M7, drawn bottom up, with their colours; M1 and the M8 and M9 supply mesh are
# left out, which would cover the rest
LAYERS = [(20, 0xd8dde6), (30, 0xc3cfe0), (40, 0x9fb7d6), (50, 0x6f8fc0), (60, 0xd9822b), (70, 0x2e8b57)]


def main(gds, png, width=1200):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_picture: {gds} has no single top cell")
    view.max_hier()
    view.clear_layers()
    for number, colour in LAYERS:
        node = lay.LayerProperties()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], *(int(value) for value in sys.argv[3:4]))
