"""Block picture by unit"""

import argparse
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# Colours by unit, from the instance name prefix
UNIT_COLOURS = [
    ("u_ctrl.u_insert_arb", (230, 60, 60)),
    ("u_ctrl", (240, 140, 40)),
    ("u_record_unpack", (200, 170, 40)),
    ("g_line_predecode", (60, 170, 80)),
    ("u_predecode", (60, 170, 80)),
    ("u_compact", (60, 120, 220)),
    ("u_staging", (150, 80, 200)),
    ("u_dup_filter", (30, 170, 170)),
    ("u_hint_cam", (120, 200, 220)),
    ("u_hint_intake", (240, 120, 180)),
    ("u_queue", (170, 120, 80)),
    ("u_cfg", (150, 150, 150)),
]
OTHER = (200, 200, 200)
BACKGROUND = (250, 250, 250)
CORE = (235, 235, 235)
MACRO = (40, 40, 40)
KEEPOUT = (255, 220, 220)
MARKED = (220, 0, 0)
MARK_RADIUS = 4


def colour_of(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=520)
    parser.add_argument("--mark", help="cell list of an ECO (eco_cells.txt): added cells are drawn as red squares")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = args.width / die.dx()
    height = int(die.dy() * scale)
    pixels = bytearray(BACKGROUND * (args.width * height))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(args.width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y1 = height - max(0, int((box.yMin() - die.yMin()) * scale))
        y0 = max(0, height - int((box.yMax() - die.yMin()) * scale))
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, min(height, max(y0 + 1, y1))):
            start = (y * args.width + x0) * 3
            pixels[start:start + len(row)] = row

    # Draw the core and the hard placement blockages
    fill(core, CORE)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            fill(blockage.getBBox(), KEEPOUT)

    # Draw every placed cell by unit, and the macros on top
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
            continue
        fill(inst.getBBox(), colour_of(inst.getName()))
    for inst in macros:
        fill(inst.getBBox(), MACRO)

    # Mark the cells that an ECO added
    marked = 0
    if args.mark:
        for line in open(args.mark):
            fields = line.split()
            if len(fields) < 2 or fields[0] != "added":
                continue
            inst = block.findInst(fields[1])
            if inst is None:
                sys.exit(f"picture: {fields[1]} of {args.mark} is not in {args.odb}")
            box = inst.getBBox()
            x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
            y = height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
            for row in range(max(0, y - MARK_RADIUS), min(height, y + MARK_RADIUS + 1)):
                for column in range(max(0, x - MARK_RADIUS), min(args.width, x + MARK_RADIUS + 1)):
                    start = (row * args.width + column) * 3
                    pixels[start:start + 3] = bytes(MARKED)
            marked += 1

    write_png(args.png, args.width, height, pixels)
    print(f"picture: {args.png} ({args.width} x {height}), {len(macros)} macros, {marked} cells marked")


if __name__ == "__main__":
    sys.exit(main())
