#!/usr/bin/env python3
"""Tie cell neighbours that break npc.2"""
# Writes the table of tie_edges in flow/close.tcl. Run with $PYTHON_EXE, which has klayout.
import os
import sys

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACING_UM = 0.27
TIE = "sky130_fd_sc_hd__conb_1"


def main():
    gds = os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    if not os.path.exists(gds):
        sys.exit(f"tie_neighbours: {gds} not found")
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    space = int(round(SPACING_UM / layout.dbu))

    def shapes(name):
        cell = layout.cell(name)
        return db.Region(cell.begin_shapes_rec(npc)), db.Region(cell.begin_shapes_rec(boundary)).bbox()

    # Abut the tie on each side of every cell in R0 and look for npc spacing errors in the merged
    # layer. The tie is symmetric, and a mirrored neighbour turns the other edge to it.
    tie_region, tie_box = shapes(TIE)
    if tie_region.is_empty():
        sys.exit("tie_neighbours: the tie cell has no npc shapes, wrong layer numbers")
    found = []
    for cell in layout.each_cell():
        name = cell.name
        if not name.startswith("sky130_fd_sc_hd__"):
            continue
        region, box = shapes(name)
        if region.is_empty() or box.empty():
            continue
        for edge in ("left", "right"):
            if edge == "left":
                moved = region.moved(tie_box.right - box.left, 0)
            else:
                moved = region.moved(tie_box.left - box.right, 0)
            errors = (tie_region + moved).merged().space_check(space)
            if errors.count() > 0:
                found.append((name, edge))

    if not found:
        sys.exit("tie_neighbours: no cell breaks the rule beside the tie, the check found nothing")
    print("# Written by scripts/tie_neighbours.py: the edge of each cell's R0 outline that breaks")
    print(f"# npc.2 ({SPACING_UM} um) where it abuts {TIE}.")
    print("set tie_edges {")
    for name, edge in sorted(found):
        print(f"    {name} {edge}")
    print("}")


if __name__ == "__main__":
    main()
