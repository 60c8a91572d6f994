import os
import re
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
platform = os.environ["PLATFORM_DIR"]

# The path iterator below skips the patches (RECT) of the wiring, so they are read
# from the DEF itself.
patches = {}
patch_line = re.compile(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
with open(f"{eco_dir}/edited.def") as layout:
    in_nets = False
    name = None
    for line in layout:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            if line.startswith("    - "):
                name = line.split()[1]
            for layer, x, y, x1, y1, x2, y2 in patch_line.findall(line):
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

tech = Tech()
tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
for lef in os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{eco_dir}/edited.def")
block = design.getBlock()

with open(f"{eco_dir}/routed_nets.txt") as names:
    routed = {line.strip() for line in names if line.strip()}
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco route: no net {missing[0]}")

# Every other net keeps its wiring as fixed special shapes, so that the router can
# neither rip it up nor move it while it routes the patch's nets.
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
held = 0
shapes = 0
blockages = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    # a wire under a non-default rule keeps that rule's spacing from new wires
    rule = net.getNonDefaultRule()
    if rule is not None:
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia() or layer is None or rule.getLayerRule(layer) is None:
                continue
            grow = max(0, rule.getLayerRule(layer).getSpacing() - layer.getSpacing())
            if grow > 0:
                odb.dbObstruction_create(block, layer, box.xMin() - grow, box.yMin() - grow,
                                         box.xMax() + grow, box.yMax() + grow)
                blockages += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, layers[layer], x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.setWildConnected()
    held += 1
print(f"eco route: {held} nets held as {shapes} fixed shapes, {blockages} blockages for their non-default spacing, {len(routed)} nets to route")

threads = os.environ.get("NUM_CORES", "8")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"source {os.environ['FLOW_DIR']}/global_route.tcl")
design.evalTclString("global_route -verbose")

# A new wire is long, and a metal-only change can add no diode, so the global
# route climbs to a higher layer next to the gates where a wire would break the
# antenna rule.
design.evalTclString("repair_antennas -jumper_only -ratio_margin 20 -iterations 3")

# More access points for each pin than the default: with the held wires fixed,
# the first ones chosen for some old loads lay too close to a neighbour's wire.
design.evalTclString(f"detailed_route -min_access_points 8 -droute_end_iter 20 -output_drc {eco_dir}/route_drc.rpt -verbose 1")
design.evalTclString(f"write_def {eco_dir}/routed.def")

design.evalTclString(f"check_antennas -report_file {eco_dir}/antenna.rpt")

# a command that fails inside the session does not stop it
for result in ("route_drc.rpt", "routed.def", "antenna.rpt"):
    if not os.path.exists(f"{eco_dir}/{result}"):
        sys.exit(f"eco route: the router left no {result}")
with open(f"{eco_dir}/route_drc.rpt") as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
with open(f"{eco_dir}/antenna.rpt") as report:
    antennas = sum(1 for line in report if "VIOLATED" in line)
print(f"eco route: {violations} violations after detailed routing, {antennas} antenna violations")
if violations or antennas:
    sys.exit(1)
