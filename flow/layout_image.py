#!/usr/bin/env python3
"""Layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

# fill colours of the units, the macros, the fences and the keep-out
COLOURS = {
    "g_lane.u_capture": 0xE6194B, "g_lane.u_frontend": 0xF58231, "u_deskew": 0xFFE119,
    "u_fft": 0x3CB44B, "u_equalizer": 0x42D4F4, "u_deinterleaver": 0x4363D8, "u_viterbi": 0x911EB4,
    "u_byte_output": 0xF032E6, "u_core_registers": 0xA9A9A9, "u_ring_node": 0x800000,
    "other": 0x808080, "macro": 0x000075, "fence": 0x000000, "keepout": 0xFF0000, "die": 0x202020,
    "clock_leaf": 0x404040, "clock_trunk": 0xD00000,
    "port_gate": 0x00FF00, "bank_gate": 0xFFFF00, "legend": 0x000000,
}

# drawn width of the clock wires, in database units
CLOCK_WIDTHS = {"clock_leaf": 1500, "clock_trunk": 7000}

# clock gate markers, a square of this side centred on each gate, with their legend texts
MARKER_SIDE = 30000
MARKERS = {"port_gate": "SRAM port gate", "bank_gate": "register bank gate"}


def main():
    boxes, picture = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lohja_demod")
    layers = {}
    for line in open(boxes):
        kind, name, *corners = line.split()
        group = kind if kind in ("macro", "fence", "keepout", "die", "clock_leaf", "clock_trunk", *MARKERS) \
            else name if name in COLOURS else "other"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        x0, y0, x1, y1 = map(int, corners)
        shape = db.Box(x0, y0, x1, y1)
        if kind == "die":
            die = shape
        if group in MARKERS:
            top.shapes(layers[group]).insert(db.Box(MARKER_SIDE, MARKER_SIDE).moved(db.Vector(shape.center())))
        elif group in CLOCK_WIDTHS:
            top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], CLOCK_WIDTHS[group]))
        elif group in ("fence", "die"):
            top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                      db.Point(x0, y1), db.Point(x0, y0)], 3000))
        else:
            top.shapes(layers[group]).insert(shape)

    # add a legend below the die for the markers drawn
    drawn = [kind for kind in MARKERS if kind in layers]
    if drawn:
        layers["legend"] = layout.layer(len(layers) + 1, 0, "legend")
        text = db.TextGenerator.default_generator()
        x, y = die.left, die.bottom - 3 * MARKER_SIDE
        for kind in drawn:
            top.shapes(layers[kind]).insert(db.Box(x, y, x + MARKER_SIDE, y + MARKER_SIDE))
            label = text.text(MARKERS[kind], layout.dbu, 50).moved(x + 2 * MARKER_SIDE, y)
            top.shapes(layers["legend"]).insert(label)
            x = label.bbox().right + 4 * MARKER_SIDE

    # Draw the cells solid in their unit's colour, with the macros, fences, keep-out, clock wires and
    # gate markers on top.
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "lohja_demod"
    tops = ["macro", "keepout", "fence", "die", "clock_leaf", "clock_trunk", *MARKERS, "legend"]
    order = [g for g in COLOURS if g in layers and g not in tops]
    for group in order + tops:
        if group not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{len(order)}/0@{index + 1}"
        node.source_layer_index = layers[group]
        node.source_cellview = index
        node.fill_color = COLOURS[group]
        node.frame_color = COLOURS[group]
        node.dither_pattern = 0 if group not in ("keepout",) else 5
        if group in MARKERS:
            node.frame_color = 0x000000
            node.width = 2
        node.name = group
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 2400, 1520)
    print(f"layout_image: wrote {picture}")


if __name__ == "__main__":
    main()
