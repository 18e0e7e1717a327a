# ============================================================================
# unit_picture.py    Placement picture with each unit in its colour
# ============================================================================

# Run inside OpenROAD's Python:
#   PICTURE_DB=placed.odb PICTURE_OUT=units.png openroad -python -exit unit_picture.py

import os
import re
import struct
import zlib

import odb

UM_PER_PIXEL = 2.0

# Units by instance name, first match wins
UNITS = [
    ("butterfly A",      r"^u_fft\.g_unit\\?\[0\\?\]",  (230, 25, 75)),
    ("butterfly B",      r"^u_fft\.g_unit\\?\[1\\?\]",  (245, 130, 48)),
    ("FFT control",      r"^u_fft\.",                   (255, 225, 25)),
    ("CFAR A",           r"^u_cfar_a\.",                (60, 180, 75)),
    ("CFAR B",           r"^u_cfar_b\.",                (0, 128, 128)),
    ("pairing",          r"^u_pairing\.",               (0, 130, 200)),
    ("CORDIC",           r"^u_cordic\.",                (145, 30, 180)),
    ("solver",           r"^u_solver\.",                (240, 50, 230)),
    ("output",           r"^u_output\.",                (170, 110, 40)),
    ("input",            r"^u_input\.",                 (128, 128, 0)),
    ("memory wrappers",  r"^u_(mem|port)_",             (170, 255, 195)),
    ("registers, APB",   r"^u_(registers|apb_bridge)\.", (255, 250, 200)),
    ("test, sequencer",  r"^u_(mbist|tap|sequencer|core_reset)\.", (250, 190, 212)),
]
UNLABELLED = (90, 90, 90)
MACRO      = (200, 200, 200)
BACKGROUND = (0, 0, 0)

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PICTURE_DB"])
block = db.getChip().getBlock()
dbu = block.getDefUnits()

# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------

# Named registers carry their unit. Every other cell takes the unit of the
# nearest register that it feeds, found by walking the fan-in cones.
label = {}
queue = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    name = inst.getName()
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            label[name] = index
            queue.append(inst)
            break

position = 0
while position < len(queue):
    inst = queue[position]
    position += 1
    unit = label[inst.getName()]
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if source.getMaster().isBlock() or source.getName() in label:
                continue
            label[source.getName()] = unit
            queue.append(source)

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

die = block.getDieArea()
width = int(die.dx() / dbu / UM_PER_PIXEL) + 1
height = int(die.dy() / dbu / UM_PER_PIXEL) + 1
pixels = [[BACKGROUND] * width for _ in range(height)]

def fill(box, colour):
    x0 = int(box.xMin() / dbu / UM_PER_PIXEL)
    x1 = max(x0, int(box.xMax() / dbu / UM_PER_PIXEL) - 1)
    y0 = int(box.yMin() / dbu / UM_PER_PIXEL)
    y1 = max(y0, int(box.yMax() / dbu / UM_PER_PIXEL) - 1)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[x] = colour

counts = [0] * len(UNITS)
areas = [0.0] * len(UNITS)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller():
        continue
    unit = label.get(inst.getName())
    if unit is not None:
        counts[unit] += 1
        areas[unit] += master.getWidth() * master.getHeight() / dbu / dbu
    fill(inst.getBBox(), UNLABELLED if unit is None else UNITS[unit][2])

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# A 5 x 7 font for the unit names, one string of five columns a row
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "Y": "10001 10001 01010 00100 00100 00100 00100",
    ",": "00000 00000 00000 00000 00110 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
}
SCALE = 2
TEXT = (255, 255, 255)


def text(x, y, string):
    for character in string.upper():
        rows = FONT[character].split()
        for row_index, row in enumerate(rows):
            for column, bit in enumerate(row):
                if bit == "1":
                    for dy in range(SCALE):
                        for dx in range(SCALE):
                            px, py = x + column * SCALE + dx, y + row_index * SCALE + dy
                            if 0 <= px < width and 0 <= py < len(pixels):
                                pixels[py][px] = TEXT
        x += 6 * SCALE


# Swatch and name of each unit in rows below the die
entries = [(name, colour) for name, _, colour in UNITS] + [("SRAM", MACRO), ("no unit", UNLABELLED)]
line_height = 9 * SCALE + 6
column_width = 240
columns = max(1, width // column_width)
legend_rows = (len(entries) + columns - 1) // columns
pixels.extend([[BACKGROUND] * width for _ in range(legend_rows * line_height + 8)])
for index, (name, colour) in enumerate(entries):
    x = 6 + (index % columns) * column_width
    y = height + 6 + (index // columns) * line_height
    for py in range(y, y + 7 * SCALE):
        for px in range(x, x + 7 * SCALE):
            if px < width:
                pixels[py][px] = colour
    text(x + 7 * SCALE + 6, y, name)
height = len(pixels)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in pixels)
with open(os.environ["PICTURE_OUT"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

for (name, _, colour), count, area in zip(UNITS, counts, areas):
    print("unit_picture: %-16s %6d cells %9.0f um2  rgb%s" % (name, count, area, colour))
print("unit_picture: %d cells without a unit" % sum(1 for inst in block.getInsts()
      if not inst.getMaster().isBlock() and inst.getName() not in label))
