#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py    Antenna test layouts around one SRAM macro
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DIODE = "sg13g2_antennanp"

# ----------------------------------------------------------------------------
# IHP SG13G2 layers (GDS layer numbers of the kit's layer map)
# ----------------------------------------------------------------------------

LAYERS = {
    "Metal2": (10, 0),
    "Via1":   (19, 0),
    "Via2":   (29, 0),
    "Metal3": (30, 0),
    "Via3":   (49, 0),
    "Metal4": (50, 0),
}

WIRE_WIDTH = 0.26
VIA_SIZE   = 0.19
PAD_SIZE   = 0.40

# Centre of the Metal1 pin A of the diode cell, from the cell's LEF
DIODE_PIN = (0.7275, 0.865)

# ----------------------------------------------------------------------------
# Nets on the macro inputs
# ----------------------------------------------------------------------------

# Every pin below has 0.20085 um2 of gate and no diode in the macro. With
# the metal inside the macro, the lengths give ratios of 589 (bare), 439
# (late diode), 229 (Metal4, failing) and 211 (Metal4, standing).
BAD_NETS = [
    ("A_BIST_ADDR[6]", "bare",       400.0),
    ("A_BIST_ADDR[0]", "late_diode", 300.0),
    ("A_ADDR[0]",      "metal4",     141.5),
]
GOOD_NETS = [
    ("A_BIST_ADDR[6]", "diode",      400.0),
    ("A_ADDR[0]",      "metal4",     127.0),
]


def pin_centre(lef_text, pin):
    """Centre x of a Metal2 pin on the lower macro edge."""
    block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\s*$",
                      lef_text, re.M | re.S)
    if block is None:
        sys.exit(f"antenna_gds: no pin {pin} in the {MACRO} LEF")
    shape = re.search(r"LAYER (\S+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(1))
    if shape is None or shape.group(1) != "Metal2" or float(shape.group(3)) != 0.0:
        sys.exit(f"antenna_gds: pin {pin} is not a Metal2 rectangle on the lower edge")
    return (float(shape.group(2)) + float(shape.group(4))) / 2


class Builder:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(self.layout.layer(*LAYERS[layer])).insert(kdb.DBox(x1, y1, x2, y2))

    def wire(self, layer, x, y_top, y_bottom):
        self.box(layer, x - WIRE_WIDTH / 2, y_bottom, x + WIRE_WIDTH / 2, y_top)

    def via(self, layer, x, y):
        self.box(layer, x - VIA_SIZE / 2, y - VIA_SIZE / 2, x + VIA_SIZE / 2, y + VIA_SIZE / 2)

    def pad(self, layer, x, y):
        self.box(layer, x - PAD_SIZE / 2, y - PAD_SIZE / 2, x + PAD_SIZE / 2, y + PAD_SIZE / 2)

    def diode(self, cell, x, y):
        """Diode cell placed with its pin A centred on (x, y), on the grid."""
        origin = kdb.DVector(round((x - DIODE_PIN[0]) * 200) / 200, round((y - DIODE_PIN[1]) * 200) / 200)
        self.top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(origin)))

    def net(self, style, x, length, diode_cell):
        # Metal2 from the pin straight down
        if style in ("bare", "diode", "late_diode"):
            self.wire("Metal2", x, WIRE_WIDTH, -length)

        # Diode joined by the Metal2 wire itself
        if style == "diode":
            self.via("Via1", x, -length + 0.2)
            self.diode(diode_cell, x, -length + 0.2)

        # Diode on a separate Metal2 stub that only a Metal3 jumper joins
        if style == "late_diode":
            self.via("Via2", x, -length + 0.2)
            self.wire("Metal3", x, -length + 0.4, -length - 3.0)
            self.wire("Metal2", x, -length - 2.6, -length - 4.0)
            self.via("Via2", x, -length - 2.8)
            self.via("Via1", x, -length - 3.8)
            self.diode(diode_cell, x, -length - 3.8)

        # Short Metal2 stub up through Metal3 to a Metal4 wire
        if style == "metal4":
            self.wire("Metal2", x, WIRE_WIDTH, -1.0)
            self.via("Via2", x, -0.8)
            self.pad("Metal3", x, -0.8)
            self.via("Via3", x, -0.8)
            self.wire("Metal4", x, -0.6, -length)


def build(name, nets, args, lef_text):
    layout = kdb.Layout()
    layout.read(args.sram_gds)
    layout.read(args.cell_gds)
    macro = layout.cell(MACRO)
    diode_cell = layout.cell(DIODE)
    if macro is None or diode_cell is None:
        sys.exit(f"antenna_gds: {MACRO} or {DIODE} missing from the kit GDS")

    top = layout.create_cell(name)
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans()))
    builder = Builder(layout, top)
    for pin, style, length in nets:
        builder.net(style, pin_centre(lef_text, pin), length, diode_cell)

    path = f"{args.out}/{name}.gds"
    top.write(path)
    print(f"antenna_gds: {path}, top cell {name}, " +
          ", ".join(f"{pin} {style} {length:g} um" for pin, style, length in nets))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-gds", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sram_lef) as lef:
        lef_text = lef.read()
    build("antenna_bad", BAD_NETS, args, lef_text)
    build("antenna_good", GOOD_NETS, args, lef_text)


if __name__ == "__main__":
    main()
