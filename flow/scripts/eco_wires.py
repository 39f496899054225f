"""Shapes of routed wires, for the ECO's route and check sessions"""

import odb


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


def layer_boxes(shape):
    """(layer name, box) of a wire shape, a via giving one for each of its boxes"""
    if shape[0] == "rect":
        return [(shape[1].getName(), shape[2], shape[3], shape[4], shape[5])]
    _, via, x, y = shape
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]
