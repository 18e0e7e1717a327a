#!/usr/bin/env python3
# ============================================================================
# gds_defects.py    Doctored GDS copy with a TopMetal2 strap
# ============================================================================

import sys

import klayout.db as kdb

source, target = sys.argv[1], sys.argv[2]
top_name = sys.argv[3] if len(sys.argv) > 3 else "mimetite_rsp"

layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_defects: no cell {top_name} in {source}")

# A 10 um strap across the block on TopMetal2 drawing (134/0)
layer = layout.layer(134, 0)
box = top.bbox()
strap_width = int(round(10.0 / layout.dbu))
middle = box.center().y
top.shapes(layer).insert(kdb.Box(box.left, middle - strap_width // 2, box.right, middle + strap_width // 2))

layout.write(target)
print(f"gds_defects: {target} has a TopMetal2 strap across {top_name}")
