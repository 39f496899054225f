"""The router's own rule check around the ECO's routed nets, on the spliced block

The scratch session holds untouched nets as special wiring, and its router
does not check every rule between those shapes and the new wires (run r10:
corner spacing and end-of-line keep-out on M2 and M3). This session reads
the block with the routed wires spliced in, where every net is an ordinary
one again, and runs the router's checker in boxes around the routed nets.
The round driver (flow/scripts/eco_route_rounds.py) keeps the markers that
name a routed net.
"""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import layer_boxes, wire_shapes  # noqa: E402

spliced_odb = os.environ["ECO_ROUTED_ODB"]
routed_file = os.environ["ECO_ROUTED_NETS"]
report = os.environ["ECO_CHECK_REPORT"]
margin_um = float(os.environ.get("ECO_CHECK_MARGIN", "1.0"))

tech = Tech()
design = Design(tech)
design.readDb(spliced_odb)
block = design.getBlock()
margin = int(margin_um * block.getDbUnitsPerMicron())
routed = [line.strip() for line in open(routed_file) if line.strip() and not line.startswith("#")]

# Boxes around the routed nets' wires and pins, merged where they touch
boxes = []
for name in routed:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"eco check: routed net {name} is missing")
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    wire = net.getWire()
    if wire is not None:
        for _, x1, y1, x2, y2 in (box for shape in wire_shapes(wire) for box in layer_boxes(shape)):
            xs += [x1, x2]
            ys += [y1, y2]
    if xs:
        boxes.append([min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin])
merged = True
while merged:
    merged = False
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                del boxes[second]
                merged = True
                break
        if merged:
            break

with open(report, "w") as handle:
    for index, box in enumerate(boxes):
        part = f"{report}.{index}"
        design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {part}")
        if not os.path.exists(part):
            raise SystemExit(f"eco check: the checker wrote no report for box {box}")
        text = open(part).read()
        handle.write(text)
        os.remove(part)
        print(f"eco check: box {index} ({', '.join(f'{value / block.getDbUnitsPerMicron():.3f}' for value in box)} um): "
              f"{text.count('violation type:')} markers")
print(f"eco check: {len(boxes)} boxes around {len(routed)} routed nets, wrote {report}")
