# ============================================================================
# abstract.py    LEF abstract and pin table of the finished block
# ============================================================================

import csv
import os
import sys

import odb
import openroad

db_path  = os.environ["DB"]
lef_path = os.environ["OUT"]
pin_path = os.environ["PINS"]

tech   = openroad.Tech()
design = openroad.Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu   = block.getDefUnits()
die   = block.getDieArea()


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def um2(value):
    return f"{value / dbu / dbu:.4f}"


# ----------------------------------------------------------------------------
# Rectangle sets
# ----------------------------------------------------------------------------

def union_area(rects):
    """Area covered by a list of (x0, y0, x1, y1), overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def subtract(outline, holes):
    """Outline minus holes, as rectangles in horizontal bands."""
    x0, y0, x1, y1 = outline
    holes = [(max(h[0], x0), max(h[1], y0), min(h[2], x1), min(h[3], y1)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    ys = sorted({y0, y1} | {y for h in holes for y in (h[1], h[3])})
    bands = []
    for low, high in zip(ys, ys[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high)
        free = []
        start = x0
        for left, right in cuts:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x1:
            free.append((start, x1))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Pin shapes and wires
# ----------------------------------------------------------------------------

pins = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box_rect(box)))
    pins[bterm.getName()] = (bterm, shapes)


def wire_shapes(net):
    """(layer, rect) of every routed segment and via box of a net."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        piece = odb.dbWirePathShape()
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = piece.point.getX(), piece.point.getY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(),
                                   (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
            else:
                shapes.append((shape.getTechLayer().getName(), box_rect(shape)))
    return shapes


# ----------------------------------------------------------------------------
# Antenna figures per signal pin
# ----------------------------------------------------------------------------

# Gate and diffusion areas are summed from the cell and macro pins on the
# net, diodes included. Metal and cut areas are the net's own routing.
antenna = {}
for name, (bterm, shapes) in pins.items():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff += sum(area for area, _ in mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    by_layer = {}
    for layer, rect in wire_shapes(net) + shapes:
        by_layer.setdefault(layer, []).append(rect)
    metal = []
    cut = []
    for layer in tech.getDB().getTech().getLayers():
        rects = by_layer.get(layer.getName())
        if not rects:
            continue
        if layer.getType() == "ROUTING":
            metal.append((layer.getName(), union_area(rects)))
        elif layer.getType() == "CUT":
            cut.append((layer.getName(), sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)))
    antenna[name] = (shapes[0][0], gate, diff, metal, cut)

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# write_abstract_lef covers each occupied layer with one rectangle that
# also covers the pins, so that a router finds no access to them. Each pin
# is cut out with the layer's minimum spacing round it, and the cut-out
# must hold no metal of another net.
margin = {layer.getName(): layer.getSpacing()
          for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"}
holes = {}
for name, (bterm, shapes) in pins.items():
    for layer, rect in shapes:
        space = margin[layer]
        holes.setdefault(layer, []).append(
            (name, (rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space)))

reach = (min(h[1][0] for group in holes.values() for h in group),
         min(h[1][1] for group in holes.values() for h in group),
         max(h[1][2] for group in holes.values() for h in group),
         max(h[1][3] for group in holes.values() for h in group))

foreign = []
for net in block.getNets():
    owner = {bterm.getName() for bterm in net.getBTerms()}
    candidates = []
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    candidates.append((sbox.getTechLayer().getName(), box_rect(sbox)))
    elif net.getWire() is not None:
        candidates = wire_shapes(net)
    for layer, rect in candidates:
        for name, hole in holes.get(layer, []):
            if name not in owner and overlaps(rect, hole):
                foreign.append(f"{net.getName()} on {layer} in the cut-out of {name}")
for inst in block.getInsts():
    rect = box_rect(inst.getBBox())
    if not overlaps(rect, reach):
        continue
    for layer, group in holes.items():
        for name, hole in group:
            if layer != "TopMetal1" and overlaps(rect, hole):
                foreign.append(f"instance {inst.getName()} in the cut-out of {name}")
if foreign:
    for line in foreign[:20]:
        print(f"abstract: {line}", file=sys.stderr)
    sys.exit(f"abstract: {len(foreign)} shapes of other nets in pin cut-outs")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# evalTclString returns an error as its result instead of raising it
raw_path = lef_path + ".raw"
command  = f"write_abstract_lef -bloat_occupied_layers {raw_path}"
if design.evalTclString(f"catch {{{command}}} ::message") != "0":
    sys.exit(f"abstract: {command}: {design.evalTclString('set ::message')}")
with open(raw_path) as handle:
    raw = handle.read().splitlines()
os.remove(raw_path)

lines = [f"# {os.path.basename(lef_path)}: generated by abstract.py from {os.path.basename(db_path)}"]
pin = None
obs_layer = None
obs_outline = {}
entries = 0
for line in raw:
    words = line.split()
    if line.startswith("  PIN "):
        pin = words[1]
    if line.startswith("  END ") and pin is not None:
        pin = None
    if line == "  OBS":
        obs_layer = ""
        continue
    if obs_layer is not None:
        if words[:1] == ["LAYER"]:
            obs_layer = words[1]
        elif words[:1] == ["RECT"]:
            obs_outline[obs_layer] = tuple(round(float(v) * dbu) for v in words[1:5])
        elif line == "  END":
            lines.append("  OBS")
            for layer, outline in obs_outline.items():
                lines.append(f"    LAYER {layer} ;")
                for rect in subtract(outline, [hole for _, hole in holes.get(layer, [])]):
                    lines.append(f"     RECT  {' '.join(um(v) for v in rect)} ;")
            lines.append("  END")
            obs_layer = None
        continue
    lines.append(line)
    if pin in antenna and line == "    USE SIGNAL ;":
        layer, gate, diff, metal, cut = antenna[pin]
        for metal_layer, area in metal:
            lines.append(f"    ANTENNAPARTIALMETALAREA {um2(area)} LAYER {metal_layer} ;")
        for cut_layer, area in cut:
            lines.append(f"    ANTENNAPARTIALCUTAREA {um2(area)} LAYER {cut_layer} ;")
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        entries += 1

with open(lef_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------


def side(rect):
    if rect[1] == die.yMin():
        return "south"
    if rect[0] == die.xMin():
        return "west"
    if rect[3] == die.yMax():
        return "north"
    if rect[2] == die.xMax():
        return "east"
    return "area"


with open(pin_path, "w", newline="") as handle:
    handle.write(f"# {os.path.basename(pin_path)}: generated by abstract.py from {os.path.basename(db_path)}\n")
    table = csv.writer(handle)
    table.writerow(["pin", "use", "direction", "side", "layer", "x_um", "y_um", "width_um", "height_um"])
    rows = []
    for name, (bterm, shapes) in pins.items():
        for layer, rect in shapes:
            rows.append([name, bterm.getSigType().lower(), bterm.getIoType().lower(), side(rect), layer,
                         um((rect[0] + rect[2]) / 2), um((rect[1] + rect[3]) / 2),
                         um(rect[2] - rect[0]), um(rect[3] - rect[1])])
    order = {"south": 0, "west": 1, "north": 2, "east": 3, "area": 4}
    rows.sort(key=lambda row: (order[row[3]], float(row[5]) if row[3] in ("south", "north") else float(row[6]),
                               row[0], float(row[5])))
    table.writerows(rows)

signal = sum(1 for bterm, _ in pins.values() if bterm.getSigType() not in ("POWER", "GROUND"))
print(f"abstract: {len(pins)} pins ({signal} signal), antenna figures on {entries}, "
      f"{sum(len(group) for group in holes.values())} pin cut-outs in the obstructions")
