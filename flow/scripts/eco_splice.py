"""Copy the ECO's routed nets from the scratch session into the patched block"""

import os

import odb
from openroad import Design, Tech

patched_odb = os.environ["ECO_PATCHED_ODB"]
scratch_odb = os.environ["ECO_SCRATCH_ODB"]
changed_file = os.environ["ECO_ROUTED_NETS"]
routed_odb = os.environ["ECO_ROUTED_ODB"]
fill_cells = open(os.environ["ECO_FILL_CELLS"]).read().split()

# Read both databases
tech = Tech()
design = Design(tech)
design.readDb(patched_odb)
block = design.getBlock()
main_tech = block.getTech()
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, scratch_odb)
scratch_block = scratch_db.getChip().getBlock()
changed = [line.strip() for line in open(changed_file) if line.strip() and not line.startswith("#")]


def block_via(via):
    """The patched block's via of the scratch via's name, made if missing"""
    found = block.findVia(via.getName())
    if found:
        return found
    copy = odb.dbVia_create(block, via.getName())
    if via.hasParams():
        params = via.getViaParams()
        params.setBottomLayer(main_tech.findLayer(params.getBottomLayer().getName()))
        params.setCutLayer(main_tech.findLayer(params.getCutLayer().getName()))
        params.setTopLayer(main_tech.findLayer(params.getTopLayer().getName()))
        copy.setViaParams(params)
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, main_tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if via.getViaGenerateRule():
        copy.setViaGenerateRule(main_tech.findViaGenerateRule(via.getViaGenerateRule().getName()))
    print(f"eco splice: made block via {via.getName()}")
    return copy


def layer_rule(rule):
    """The patched block's layer rule of a scratch non-default rule"""
    if rule is None:
        return None
    ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName())
    return ndr.getLayerRule(main_tech.findLayer(rule.getLayer().getName()))


def copy_wire(source, target):
    """Copy a wire opcode by opcode, mapping layers, vias, rules and pins by name"""
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        junction = decoder.getJunctionId()
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = main_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = layer_rule(decoder.getRule())
            rule_args = [rule] if rule else []
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *rule_args)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type, *rule_args)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type, *rule_args)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type, *rule_args)
        elif opcode == odb.dbWireDecoder.POINT:
            if decoder.getColor() is not None:
                raise SystemExit(f"eco splice: coloured wire on {source.getNet().getName()}")
            x, y = decoder.getPoint()
            junctions[junction] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            # Pass the property too, or the call takes the overload without extension
            x, y, extension = decoder.getPoint_ext()
            junctions[junction] = encoder.addPoint(x, y, extension, 0)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[junction] = encoder.addTechVia(main_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[junction] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect has no Python binding, so the offsets come from the wire's data
            junctions[junction] = encoder.addRect(*(source.getData(junction + index) for index in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            raise SystemExit(f"eco splice: rule change inside a path of {source.getNet().getName()}")
    encoder.end()


# Copy the routed nets' wires: the changed nets and any released ones
total = 0.0
for name in changed:
    net = block.findNet(name)
    source = scratch_block.findNet(name).getWire()
    if source is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            raise SystemExit(f"eco splice: the scratch session has no wire for {name}")
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    copy_wire(source, odb.dbWire_create(net))
    length = design.getNetRoutedLength(net) / block.getDbUnitsPerMicron()
    total += length
    print(f"eco splice: {name} {length:.2f} um")
print(f"eco splice: {len(changed)} nets, {total:.1f} um of wire")

# Fill the sites left beside the new cells
# Released fill cells stay; only the gaps get new ones.
design.evalTclString(f"filler_placement -prefix ECO_FILL_ {{{' '.join(fill_cells)}}}")
design.evalTclString("global_connect")
design.evalTclString("check_placement -verbose")
design.writeDb(routed_odb)
print(f"eco splice: wrote {routed_odb}")
