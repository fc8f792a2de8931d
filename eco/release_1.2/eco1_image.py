#!/usr/bin/env python3
"""ECO layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

# Colours, drawn in this order. The patch's cells are drawn as squares of 12 um, since a single
# cell is a few pixels at the picture's scale.
COLOURS = {"cell": 0xC8C8C8, "macro": 0x000075, "keepout": 0xFF0000, "die": 0x202020, "patch": 0xD00000}
PATCH_SIZE = 12000


def main():
    boxes, picture = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lohja_demod")
    layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(COLOURS)}
    patch = 0
    for line in open(boxes):
        kind, *corners = line.split()
        if kind not in COLOURS or len(corners) != 4:
            sys.exit(f"eco1_image: unreadable line in {boxes}: {line.strip()}")
        x0, y0, x1, y1 = map(int, corners)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 3000))
        elif kind == "patch":
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            top.shapes(layers[kind]).insert(db.Box(x - PATCH_SIZE // 2, y - PATCH_SIZE // 2,
                                                   x + PATCH_SIZE // 2, y + PATCH_SIZE // 2))
            patch += 1
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
    if patch == 0:
        sys.exit(f"eco1_image: {boxes} holds no cell of the patch")

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "lohja_demod"
    for kind, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layers[kind]
        node.source_cellview = index
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5 if kind == "keepout" else 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 2400, 1520)
    print(f"eco1_image: wrote {picture} with {patch} cells of the patch")


if __name__ == "__main__":
    main()
