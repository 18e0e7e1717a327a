#!/usr/bin/env python3
# ============================================================================
# read_gds.py    Block GDS read back in KLayout
# ============================================================================

import argparse
import os
import sys

import klayout.db as kdb


def merged(layout, cell):
    """Merged geometry of a cell through its hierarchy, by GDS layer."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(cell.begin_shapes_rec(index))
        region.merge()
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("macro_gds", nargs="+")
    parser.add_argument("--top", default="mimetite_rsp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    view = os.path.basename(args.gds)
    lines = []

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"read_gds: no cell {args.top} in {args.gds}")

    # Each SRAM cell must carry the kit's drawn layout, not an empty
    # reference. The kit's cells share sub-cells, which the merge adds up,
    # so the merged geometry is compared and not the shape count.
    for path in args.macro_gds:
        kit = kdb.Layout()
        kit.read(path)
        name = os.path.splitext(os.path.basename(path))[0]
        placed = sum(inst.size() for inst in top.each_inst() if inst.cell.name == name)
        cell = layout.cell(name)
        if cell is None:
            lines.append(f"FAIL {view}: no cell {name}")
            continue
        expected = merged(kit, kit.cell(name))
        found = merged(layout, cell)
        differ = sorted(key for key in set(expected) | set(found)
                        if key not in expected or key not in found or not (expected[key] ^ found[key]).is_empty())
        lines.append(f"{'FAIL' if differ else 'PASS'} {view}: {name} ({placed} placed) "
                     + (f"differs from the kit layout on layers {differ}" if differ
                        else f"equals the kit layout on {len(expected)} layers"))

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.name.startswith("sg13g2_") and cell.bbox().empty())
    used = sum(1 for cell in layout.each_cell() if cell.name.startswith("sg13g2_"))
    lines.append(f"{'FAIL' if empty else 'PASS'} {view}: {used} standard cells drawn"
                 + (f", {len(empty)} empty, first {empty[0]}" if empty else ""))

    box = top.dbbox()
    lines.append(f"INFO {view}: top cell {args.top}, {box.width():g} x {box.height():g} um")

    with open(args.out, "a") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
