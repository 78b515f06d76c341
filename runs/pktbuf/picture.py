#!/usr/bin/env python3
"""Draws the placement boxes that picture.tcl wrote as a small PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

# KIND: layer, fill colour, frame colour
STYLE = {
    "core": (1, 0xffffff, 0x808080),
    "cell": (2, 0x9ab8d8, 0x9ab8d8),
    "macro": (3, 0x505050, 0x202020),
    "spare": (4, 0xe02020, 0xe02020),
    "spare_flop": (5, 0xf0a000, 0xf0a000),
}


def main(boxes_path, png_path, width, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pktbuf")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}
    grow = {"spare": 3.0, "spare_flop": 4.0}  # widen the spares so that they show at this scale
    for line in open(boxes_path):
        kind, *numbers = line.split()
        x0, y0, x1, y1 = map(float, numbers)
        pad = grow.get(kind, 0.0)
        top.shapes(layers[kind]).insert(db.DBox(x0 - pad, y0 - pad, x1 + pad, y1 + pad))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("pktbuf").cell_index(), index)
    for kind in ("core", "cell", "macro", "spare", "spare_flop"):
        number, fill, frame = STYLE[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0 if kind != "core" else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: picture.py BOXES PNG WIDTH HEIGHT")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
