"""ECO routing of the changed nets in a scratch session"""

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import layer_boxes, wire_shapes  # noqa: E402

patched_odb = os.environ["ECO_PATCHED_ODB"]
changed_file = os.environ["ECO_NETS"]
released_file = os.environ.get("ECO_RELEASED_NETS", "")
cells_file = os.environ["ECO_CELLS"]
blockage_file = os.environ.get("ECO_BLOCKAGES", "")
end_iteration = int(os.environ.get("ECO_END_ITER", "64"))
scratch_odb = os.environ["ECO_SCRATCH_ODB"]
report_stem = os.environ["ECO_REPORT_STEM"]

# Read the patched block
tech = Tech()
design = Design(tech)
design.readDb(patched_odb)
block = design.getBlock()


def net_list(path):
    """Net names of a list file, one a line, # for comments"""
    return {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}


changed = net_list(changed_file)
released = net_list(released_file) if released_file else set()
missing = sorted(name for name in changed | released if block.findNet(name) is None)
if missing:
    raise SystemExit(f"eco route: nets missing from the database: {missing}")
special = sorted(name for name in released if block.findNet(name).isSpecial())
if special:
    raise SystemExit(f"eco route: supply or special nets cannot be released: {special}")

# Released nets are untouched nets that an earlier round's markers named:
# their wires go, and they are routed again with the changed nets.
for name in sorted(released):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
routed = changed | released
print(f"eco route: {len(block.getInsts())} instances, {len(changed)} changed and "
      f"{len(released)} released nets to route, at most {end_iteration} passes")


def placed_shapes(inst):
    """Pin and obstruction shapes of a placed cell on routing and cut layers"""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = inst.getLocation()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"eco route: {inst.getName()} has orientation {orient}")
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    shapes = []
    for box in boxes + list(master.getObstructions()):
        layer = box.getTechLayer()
        if layer is None or layer.getType() not in ("ROUTING", "CUT"):
            continue
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        shapes.append((layer.getName(), x0 + x1, y0 + y1, x0 + x2, y0 + y2))
    return shapes


# Release the held nets whose wires lie on or beside a new cell's shapes
# A new cell sits where fill cells were, and wires of untouched nets may
# cross it. A flop's scan enable pin and obstructions are on M2, so such a
# wire can short the pin (run r10: net7401 over u_cfg.ctrl_filter_off_reg SE).
# Held wires and pins are both fixed in the scratch session, and the router
# checks neither against the other, so these nets are routed again instead.
added = [line.split()[1] for line in open(cells_file) if line.startswith("added ")]
cell_shapes = [shape for name in added for shape in placed_shapes(block.findInst(name))]
spacing = {layer.getName(): layer.getSpacing() for layer in block.getTech().getLayers()}
covered = []
for net in block.getNets():
    if net.getName() in routed or net.isSpecial() or net.getWire() is None:
        continue
    for layer, x1, y1, x2, y2 in (box for shape in wire_shapes(net.getWire()) for box in layer_boxes(shape)):
        gap = spacing[layer]
        if any(layer == cell_layer and x1 < cx2 + gap and cx1 < x2 + gap and y1 < cy2 + gap and cy1 < y2 + gap
               for cell_layer, cx1, cy1, cx2, cy2 in cell_shapes):
            covered.append(net.getName())
            break
for name in covered:
    odb.dbWire_destroy(block.findNet(name).getWire())
routed |= set(covered)
with open(f"{report_stem}_covered.txt", "w") as handle:
    handle.write("# Held nets released for wires on or beside a new cell, written by flow/scripts/eco_route.py\n")
    handle.write("".join(name + "\n" for name in sorted(covered)))
print(f"eco route: {len(covered)} held nets released for wires on or beside the {len(added)} new cells: "
      f"{' '.join(sorted(covered))}")

# Block the places where an earlier round's check found corner spacing
# between a routed and a held wire, grown by the layer's spacing. The
# obstructions stand in this session only; the splice copies wires alone.
blockages = 0
if blockage_file:
    dbu = block.getDbUnitsPerMicron()
    for line in open(blockage_file):
        if not line.strip() or line.startswith("#"):
            continue
        name, *corners = line.split()
        layer = block.getTech().findLayer(name)
        if layer is None or len(corners) != 4:
            raise SystemExit(f"eco route: unreadable blockage line: {line.strip()}")
        grow = layer.getSpacing()
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in corners)
        odb.dbObstruction_create(block, layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow)
        blockages += 1
print(f"eco route: {blockages} blockages from earlier checks")

# Windows around the nets to route: each net's pins, grown by ECO_HOLD_MARGIN
hold_margin = round(float(os.environ.get("ECO_HOLD_MARGIN", "2.0")) * block.getDbUnitsPerMicron())
windows = []
for name in sorted(routed):
    net = block.findNet(name)
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if pins:
        windows.append((min(box.xMin() for box in pins) - hold_margin, min(box.yMin() for box in pins) - hold_margin,
                        max(box.xMax() for box in pins) + hold_margin, max(box.yMax() for box in pins) + hold_margin))


def in_window(x1, y1, x2, y2):
    return any(x1 <= wx2 and wx1 <= x2 and y1 <= wy2 and wy1 <= y2 for wx1, wy1, wx2, wy2 in windows)


# Make every other signal net special, holding its wires
# A special net's wiring is neither checked nor moved by the router, and its
# guides go too, or the router stops on them (DRT-0218). Special wiring is
# also blind: the router checks no corner spacing against it (run r10), and
# a fresh checker on such a block reports none where the ordinary block has
# ten (run r11). Inside the windows around the nets to route, the held shapes
# therefore become obstructions of their own size, which the router checks
# as it checks any fixed shape; elsewhere they stay special wiring. The
# splice copies the routed nets' wires alone, so neither form reaches the
# block.
start = time.time()
converted = 0
shape_count = 0
obstructions = 0
held_boxes = []
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            boxes = layer_boxes(shape)
            if any(in_window(*box[1:]) for box in boxes):
                for layer_name, x1, y1, x2, y2 in boxes:
                    odb.dbObstruction_create(block, block.getTech().findLayer(layer_name), x1, y1, x2, y2)
                    held_boxes.append((layer_name, x1, y1, x2, y2, net.getName()))
                    obstructions += 1
                continue
            if shape[0] == "via":
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
            shape_count += 1
        odb.dbWire_destroy(wire)
        converted += 1
    net.clearGuides()
    net.setSpecial()
print(f"eco route: {converted} routed nets held, {shape_count} shapes as special wiring and "
      f"{obstructions} as obstructions in {len(windows)} windows, in {time.time() - start:.0f} s")

# Drop the stored pin access points, on which pin_access crashes once nets are special
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()

# Use the stage's threads, which the Python session does not take from -threads
design.evalTclString(f"set_thread_count {os.environ.get('ECO_THREADS', '8')}")

# Load timing views and constraints, so that the global router finds the
# clock nets and keeps them on the clock layers
for liberty in os.environ["ECO_LIBERTY"].split():
    design.evalTclString(f"read_liberty {liberty}")
design.evalTclString(f"read_sdc {os.environ['ECO_SDC']}")

# Route the changed nets with the flow's layers and settings
design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
design.evalTclString("pin_access")
start = time.time()
design.evalTclString(f"global_route -congestion_report_file {report_stem}_congestion.rpt -verbose")
print(f"eco route: global route {time.time() - start:.0f} s")
start = time.time()
design.evalTclString(f"detailed_route -output_drc {report_stem}_drc.rpt -droute_end_iter {end_iteration} -verbose 1")
print(f"eco route: detailed route {time.time() - start:.0f} s")

# Stop unless the router ended clean and every changed net has a wire
# The router's own report is judged. Its checker, run in a new session, also
# flags same-net spacing between vias 36 nm apart on one track, which the
# router accepts and the kit's rules pass (run r08 record).
report = open(f"{report_stem}_drc.rpt").read()
markers = report.count("violation type:")

# Name the held nets behind each marker that names an obstruction
# The router names an obstruction, not its net, so the held nets whose
# obstruction shapes lie on the marker's layer within one spacing of its box
# are written for the round driver, one marker a line, in the report's order.
dbu = block.getDbUnitsPerMicron()
with open(f"{report_stem}_held.txt", "w") as handle:
    handle.write("# Marker index and the held nets of the obstructions at it, written by flow/scripts/eco_route.py\n")
    lines = report.splitlines()
    index = -1
    for number, line in enumerate(lines):
        if not line.strip().startswith("violation type:"):
            continue
        index += 1
        if "obstruction:" not in lines[number + 1]:
            continue
        match = re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                         r"\s+on Layer (\S+)$", lines[number + 2])
        if match is None:
            raise SystemExit(f"eco route: unparsed marker box at line {number + 3} of {report_stem}_drc.rpt")
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in match.group(1, 2, 3, 4))
        layer = match.group(5)
        gap = spacing[layer]
        names = sorted({name for box_layer, bx1, by1, bx2, by2, name in held_boxes
                        if box_layer == layer and bx1 <= x2 + gap and x1 - gap <= bx2
                        and by1 <= y2 + gap and y1 - gap <= by2})
        handle.write(f"{index} {' '.join(names)}\n")
print(f"eco route: {markers} markers left by the router")
if markers:
    raise SystemExit(f"eco route: the router left {markers} markers, see {report_stem}_drc.rpt")
unrouted = sorted(name for name in routed
                  if block.findNet(name).getWire() is None
                  and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1)
if unrouted:
    raise SystemExit(f"eco route: nets left unrouted: {unrouted}")
design.writeDb(scratch_odb)
print(f"eco route: wrote {scratch_odb}")
