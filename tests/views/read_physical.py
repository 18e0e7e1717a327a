# ============================================================================
# read_physical.py    Block LEF and supply netlist read back in OpenROAD
# ============================================================================

import os
import sys

import openroad

tech   = openroad.Tech()
design = openroad.Design(tech)
lines  = []


def report(passed, view, text):
    lines.append(f"{'PASS' if passed else 'FAIL'} {view}: {text}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# evalTclString returns an error as its result, so each command runs
# under catch and a read or link error ends the session
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::message") != "0":
        sys.exit(f"read_physical: {command}: {design.evalTclString('set ::message')}")


for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["LEF"]]:
    tcl(f"read_lef {lef}")
tcl(f"read_verilog {os.environ['NETLIST']}")
tcl("link_design mimetite_rsp")

db      = tech.getDB()
block   = design.getBlock()
lef     = os.path.basename(os.environ["LEF"])
netlist = os.path.basename(os.environ["NETLIST"])
master  = db.findMaster("mimetite_rsp")
micron  = db.getTech().getDbUnitsPerMicron()
if master is None:
    sys.exit(f"read_physical: {lef} defines no macro mimetite_rsp")

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

supply = [mterm for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")]
signal = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]

pin_boxes = []
supply_layers = set()
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer().getName()
            pin_boxes.append((mterm.getName(), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if mterm in supply:
                supply_layers.add(layer)

report(master.getType() == "BLOCK" and len(supply) == 2 and supply_layers == {"TopMetal1"}, lef,
       f"macro of {master.getWidth() / micron:g} x {master.getHeight() / micron:g} um, {len(signal)} signal pins, "
       f"supply pins {' and '.join(sorted(m.getName() for m in supply))} on {', '.join(sorted(supply_layers))}")

# A port that reaches no cell has metal area only
reaching = {bterm.getName() for bterm in block.getBTerms()
            if bterm.getNet() is not None and bterm.getNet().getITerms()}
with_antenna = [mterm for mterm in signal if mterm.hasDefaultAntennaModel() or mterm.getDiffArea()]
missing = [mterm.getName() for mterm in signal if mterm.getName() in reaching and mterm not in with_antenna]
idle = sorted(mterm.getName() for mterm in signal if mterm.getName() not in reaching)
report(not missing, lef,
       f"gate or diffusion area on {len(with_antenna)} of {len(signal)} signal pins"
       + (f", missing on {len(missing)}, first {missing[0]}" if missing else "")
       + (f", {len(idle)} reach no cell ({', '.join(idle[:2])} and {len(idle) - 2} more)" if len(idle) > 2
          else f", {len(idle)} reach no cell" if idle else ""))

covered = []
obstructed = set()
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is None:
        continue
    obstructed.add(layer.getName())
    for name, pin_layer, x0, y0, x1, y1 in pin_boxes:
        if pin_layer == layer.getName() and box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            covered.append(name)
report(not covered, lef,
       f"obstructions on {', '.join(sorted(obstructed))}, "
       + (f"{len(set(covered))} pins under them, first {sorted(set(covered))[0]}" if covered else "no pin under them"))

# ----------------------------------------------------------------------------
# Supply netlist
# ----------------------------------------------------------------------------

ports = {bterm.getName() for bterm in block.getBTerms()}
pins  = {mterm.getName() for mterm in master.getMTerms()}
report(ports == pins, f"{netlist} and {lef}",
       f"{len(ports)} ports against {len(pins)} pins"
       + ("" if ports == pins else f", {len(ports ^ pins)} differ, first {sorted(ports ^ pins)[0]}"))

floating = 0
instances = block.getInsts()
for inst in instances:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            floating += 1
supply_ports = [name for name in ("VDD", "VSS") if block.findBTerm(name) is not None]
report(floating == 0 and supply_ports == ["VDD", "VSS"], netlist,
       f"{len(instances)} instances linked on the kit and SRAM LEFs, supply ports {' and '.join(supply_ports)}, "
       f"{floating} supply pins unconnected")

with open(os.environ["OUT"], "a") as handle:
    handle.write("\n".join(lines) + "\n")
