#!/usr/bin/env python3
# ============================================================================
# check_gds.py    No TopMetal2 in the block GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "lib"))
from check_results import Results  # noqa: E402

# ----------------------------------------------------------------------------
# IHP SG13G2 layers (GDS layer numbers of the kit's layer map)
# ----------------------------------------------------------------------------

TOP_METAL1 = 126
TOP_VIA2   = 133
TOP_METAL2 = 134


def count_shapes(layout, top, number):
    """Shapes of every datatype of one GDS layer, through the hierarchy."""
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="mimetite_rsp")
    args = parser.parse_args()
    results = Results()

    if not os.path.isfile(args.gds):
        results.check(False, "input", f"{args.gds} not found")
        results.finish()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        results.check(False, "input", f"{args.gds} unreadable: {error}")
        results.finish()
    top = layout.cell(args.top)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells())
        results.check(False, "input", f"no cell {args.top} in {args.gds} (top cells: {names})")
        results.finish()

    # The block pins and straps are on TopMetal1. A GDS without them was
    # streamed without its grid and proves nothing about TopMetal2.
    top_metal1 = count_shapes(layout, top, TOP_METAL1)
    results.check(top_metal1 > 0, "TopMetal1", f"{top_metal1} shapes on layer {TOP_METAL1}")

    # TopMetal2 belongs to the chip, which feeds the block from its straps
    # through the block's TopMetal1 pins
    top_via2   = count_shapes(layout, top, TOP_VIA2)
    top_metal2 = count_shapes(layout, top, TOP_METAL2)
    results.check(top_via2 == 0, "TopVia2", f"{top_via2} shapes on layer {TOP_VIA2}")
    results.check(top_metal2 == 0, "TopMetal2", f"{top_metal2} shapes on layer {TOP_METAL2}, any datatype")

    # The kit's TM2.bR spacing rule measures TopMetal2 lines only
    if top_metal2 == 0:
        print("N/A  TM2.bR: not applicable, the block holds no TopMetal2 to measure")
    else:
        print("INFO TM2.bR: not measured here, TopMetal2 is present")

    results.finish()


if __name__ == "__main__":
    main()
