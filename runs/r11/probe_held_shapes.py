"""Probe of run r11: does the router's checker see held wires?

Reads a spliced ECO database (every net ordinary) and its list of routed
nets, holds every other signal net as the scratch route session does, and
runs the router's checker in one window. Variant 'special' holds the wires
as special wiring (the route of runs r09 and r10); variant 'obs' holds those
within the window as obstructions and the rest as special wiring (the route
from commit edb6f39). Run r11 ran it on round 2 of r10's attempt 4:

    openroad -python -no_init -threads 4 probe_held_shapes.py special SPLICED.odb ROUTED.txt REPORT
    openroad -python -no_init -threads 4 probe_held_shapes.py obs SPLICED.odb ROUTED.txt REPORT
"""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from eco_wires import layer_boxes, wire_shapes  # noqa: E402

variant, spliced_odb, routed_file, report = sys.argv[1:5]
if variant not in ("special", "obs"):
    raise SystemExit(f"probe: unknown variant {variant}")
tech = Tech()
design = Design(tech)
design.readDb(spliced_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = {line.strip() for line in open(routed_file) if line.strip() and not line.startswith("#")}

# The window around the ECO's new cells in u_cfg, in um
window = [round(value * dbu) for value in (80.0, 0.0, 112.0, 14.0)]


def inside(x1, y1, x2, y2):
    return x1 < window[2] and window[0] < x2 and y1 < window[3] and window[1] < y2


obstructions = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            boxes = layer_boxes(shape)
            if variant == "obs" and any(inside(*box[1:]) for box in boxes):
                for name, x1, y1, x2, y2 in boxes:
                    odb.dbObstruction_create(block, block.getTech().findLayer(name), x1, y1, x2, y2)
                    obstructions += 1
            elif shape[0] == "via":
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
        odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
design.evalTclString("set_thread_count 4")
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in window)}}} -output_file {report}")
if not os.path.exists(report):
    raise SystemExit("probe: the checker wrote no report")
text = open(report).read()
print(f"probe {variant}: {obstructions} obstructions; {text.count('violation type:')} markers, "
      f"{text.count('Corner Spacing')} corner spacing")
