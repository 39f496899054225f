"""ECO routing of the changed nets in a scratch session"""

import os
import time

import odb
from openroad import Design, Tech

patched_odb = os.environ["ECO_PATCHED_ODB"]
changed_file = os.environ["ECO_NETS"]
released_file = os.environ.get("ECO_RELEASED_NETS", "")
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


def wire_shapes(wire):
    """Segments, vias and patches of a routed wire, as odb reports them"""
    shapes = []

    # Take segments and vias from the path iterator
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                via_box = via.getBBox()
                shapes.append(("via", via, box.xMin() - via_box.xMin(), box.yMin() - via_box.yMin()))
            else:
                shapes.append(("rect", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Take patches from the decoder, which the path iterator skips
    # getRect has no Python binding, so the offsets come from the wire's data.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            junction = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(junction + index) for index in range(4))
            shapes.append(("rect", decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


# Make every other signal net special, with its wires as special wiring
# The router then keeps clear of those shapes but neither checks nor moves
# them. Their guides go too, or the router stops on them (DRT-0218).
start = time.time()
converted = 0
shape_count = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if shape[0] == "via":
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
            shape_count += 1
        odb.dbWire_destroy(wire)
        converted += 1
    net.clearGuides()
    net.setSpecial()
print(f"eco route: {converted} routed nets made special with {shape_count} shapes in {time.time() - start:.0f} s")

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
