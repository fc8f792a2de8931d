#!/usr/bin/env python3
# Lohja-DEMOD abstract for the top, with the keep-out open

import argparse
import pathlib
import re
import sys

# Layers under met1 have no blockage of their own. They are cut where met1 is, since the keep-out
# holds no row and the first row above it starts at its top edge.
BELOW_MET1 = ["nwell", "pwell", "li1"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, default=pathlib.Path("build/flow/final.lef"))
    parser.add_argument("--keepout", type=pathlib.Path, default=pathlib.Path("build/flow/handoff/keepout.tsv"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff/lohja_demod.lef"))
    options = parser.parse_args()

    # Read the keep-out's corner on each routing layer.
    corners = {}
    if options.keepout.is_file():
        for line in options.keepout.read_text().splitlines():
            layer, right, top = line.split("\t")
            corners[layer] = (float(right), float(top))
    for layer in ("met1", "met2", "met3", "met4"):
        if layer not in corners:
            print(f"handoff_lef: FAIL, no keep-out blockage on {layer} in {options.keepout}")
            return 1
    for layer in BELOW_MET1:
        corners[layer] = corners["met1"]

    # Replace each whole-block obstruction below met5 by two rectangles around the keep-out.
    text = options.lef.read_text() if options.lef.is_file() else ""
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.MULTILINE)
    if not size or "  OBS\n" not in text:
        print(f"handoff_lef: FAIL, {options.lef} has no SIZE or OBS")
        return 1
    width, height = size.group(1), size.group(2)
    head, rest = text.split("  OBS\n", 1)
    obstructions, tail = rest.split("  END\n", 1)
    block = []
    cut = []
    for layer, rectangle in re.findall(r"LAYER (\S+) ;\n\s+RECT\s+(.+?) ;\n", obstructions):
        if rectangle.split() != ["0", "0", width, height]:
            print(f"handoff_lef: FAIL, {layer} is obstructed by {rectangle}, not by the whole block")
            return 1
        block.append(f"    LAYER {layer} ;")
        if layer in corners:
            right, top = corners[layer]
            block.append(f"     RECT  {right:g} 0 {width} {height} ;")
            block.append(f"     RECT  0 {top:g} {right:g} {height} ;")
            cut.append(layer)
        else:
            block.append(f"     RECT  {rectangle} ;")
    if not block:
        print(f"handoff_lef: FAIL, no obstruction read from {options.lef}")
        return 1
    options.out.write_text(head + "  OBS\n" + "\n".join(block) + "\n  END\n" + tail)
    print(f"handoff_lef: wrote {options.out} with the keep-out open on {', '.join(cut)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
