# ============================================================================
# fit_layer_rc.py    Layer RC fitted to an extracted layout
# ============================================================================

# Run inside OpenROAD's Python, with one extracted SPEF per corner:
#   FIT_ODB=routed.odb FIT_SPEFS="slow=slow.spef fast=fast.spef" \
#   FIT_OUT=flow/scripts/layer_rc.tcl FIT_SOURCE="run 12" \
#   openroad -python -exit flow/scripts/fit_layer_rc.py

import os
import re
import sys

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS   = ["Via1", "Via2", "Via3", "Via4"]

# Cut resistances of the extraction, ohm per cut
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0}

MIN_LENGTH_UM = 20.0

odb_path = os.environ["FIT_ODB"]
spefs    = dict(item.split("=", 1) for item in os.environ["FIT_SPEFS"].split())
out_path = os.environ["FIT_OUT"]
source   = os.environ.get("FIT_SOURCE", "an extracted layout")

# ----------------------------------------------------------------------------
# Routed length per layer and cut count per net
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDefUnits()

lengths = {}
cuts = {}
clock_nets = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    row = dict.fromkeys(LAYERS, 0.0)
    count = dict.fromkeys(CUTS, 0)
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        piece = odb.dbWirePathShape()
        while walker.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cut = via.getBottomLayer().getName().replace("Metal", "Via")
                if cut in count:
                    count[cut] += 1
                continue
            name = shape.getTechLayer().getName()
            if name in row:
                row[name] += max(shape.getDX(), shape.getDY()) / dbu
    lengths[net.getName()] = row
    cuts[net.getName()] = count
    if net.getSigType() == "CLOCK":
        clock_nets.add(net.getName())

# ----------------------------------------------------------------------------
# Extracted capacitance and resistance per net
# ----------------------------------------------------------------------------

def read_spef(spef_path):
    names = {}
    cap_scale = 1.0
    res_scale = 1.0
    net_cap = {}
    net_res = {}
    current = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key).replace("\\", "")
                net_cap[current] = float(total) * cap_scale
                net_res[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    net_res[current] += float(fields[3]) * res_scale
            elif re.match(r"^\*\d+ ", line) and current is None:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return net_cap, net_res

# ----------------------------------------------------------------------------
# Least-squares fit
# ----------------------------------------------------------------------------

# Columns that come out negative (Metal1 carries little wire) are dropped
# and the rest fitted again
def fit_positive(matrix, values):
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], values, rcond=None)
        if (solution >= 0).all():
            break
        del active[int(numpy.argmin(solution))]
    result = numpy.zeros(matrix.shape[1])
    result[active] = solution
    return result

def fit_corner(spef_path):
    net_cap, net_res = read_spef(spef_path)
    rows = []
    caps = []
    ress = []
    for name, row in lengths.items():
        total = sum(row.values())
        if total < MIN_LENGTH_UM or name not in net_cap:
            continue
        via_ohms = sum(cuts[name][cut] * CUT_OHMS[cut] for cut in CUTS)
        rows.append([row[layer] for layer in LAYERS])
        caps.append(net_cap[name])
        ress.append(net_res[name] - via_ohms)
    if len(rows) < 1000:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between layout and {spef_path}")
    matrix = numpy.array(rows)
    cap_fit = fit_positive(matrix, numpy.array(caps))
    res_fit = fit_positive(matrix, numpy.array(ress))
    error = numpy.abs(matrix @ cap_fit - caps) / numpy.maximum(caps, 1e-3)
    return cap_fit, res_fit, len(rows), float(numpy.median(error))

# Whole-wire values for placement, weighted by routed length
def weighted(selection, fit):
    share = numpy.zeros(len(LAYERS))
    for name in selection:
        share += numpy.array([lengths[name][layer] for layer in LAYERS])
    share /= max(share.sum(), 1e-9)
    return float(share @ fit)

signal_nets = [name for name in lengths if name not in clock_nets]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# A layer whose column was dropped takes the Metal2 figures
lines = []
summary = []
for corner, spef_path in spefs.items():
    cap_fit, res_fit, count, median_error = fit_corner(spef_path)
    for index in range(len(LAYERS)):
        if cap_fit[index] == 0:
            cap_fit[index] = cap_fit[1]
        if res_fit[index] == 0:
            res_fit[index] = res_fit[1]
    summary.append("%s: %d nets, median error of net capacitance %.1f%%" % (corner, count, 100 * median_error))
    # The first corner also sets the default, which the resizer's buffering
    # reads. The others apply where their corner is defined, so that a
    # one-corner session can source the file.
    first = not lines
    scope = "" if first else "-corner %s " % corner
    lines.append("")
    lines.append("# %s" % corner.capitalize())
    if not first:
        lines.append('if {[sta::find_scene %s] ne "NULL"} {' % corner)
    start = len(lines)
    for layer, res, cap in zip(LAYERS, res_fit, cap_fit):
        lines.append("set_layer_rc %s-layer %-7s -resistance %.5E -capacitance %.5E" % (scope, layer, res / 1e3, cap / 1e3))
    for cut in CUTS:
        lines.append("set_layer_rc %s-via %-7s -resistance %.5E" % (scope, cut, CUT_OHMS[cut] / 1e3))
    lines.append("set_wire_rc  %s-signal -resistance %.5E -capacitance %.5E"
                 % (scope, weighted(signal_nets, res_fit) / 1e3, weighted(signal_nets, cap_fit) / 1e3))
    lines.append("set_wire_rc  %s-clock  -resistance %.5E -capacitance %.5E"
                 % (scope, weighted(clock_nets, res_fit) / 1e3, weighted(clock_nets, cap_fit) / 1e3))
    if not first:
        lines[start:] = ["  " + line for line in lines[start:]]
        lines.append("}")
    print("fit_layer_rc: " + summary[-1])

with open(out_path, "w") as out:
    out.write("# " + "=" * 76 + "\n")
    out.write("# layer_rc.tcl    Layer RC fitted to the extraction\n")
    out.write("# " + "=" * 76 + "\n\n")
    out.write("# Generated by flow/scripts/fit_layer_rc.py from %s. Nets of at\n" % source)
    out.write("# least %.0f um are fitted by least squares, Metal1 takes the Metal2\n" % MIN_LENGTH_UM)
    out.write("# figures, and cut resistances are those of the extraction. Units are\n")
    out.write("# kohm/um and pF/um. Edit the generator, not this file.\n")
    for line in summary:
        out.write("#   %s\n" % line)
    out.write("\n".join(lines) + "\n")
