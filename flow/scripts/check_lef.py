#!/usr/bin/env python3
"""Hand-off abstract checks"""

import argparse
import re
import sys
from pathlib import Path

SIDES = [
    (re.compile(r"^l2_"), "west"),
    (re.compile(r"^dec_"), "north"),
    (re.compile(r"^btb_"), "east"),
    (re.compile(r"^(axi_|clk_|rst_|scan_|evt_)"), "south"),
]
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
OPEN_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4"]
USED_LAYERS = ["M5", "M6", "M7", "M8", "M9"]


def parse(text):
    """Size, pins with their layer rectangles, and obstructions by layer"""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit("error: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(body)}

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        raise SystemExit("error: the abstract has no OBS section")
    blocked = {}
    for layer, box in shapes(obstruction.group(1)):
        blocked.setdefault(layer, []).append(box)
    return width, height, pins, blocked


def shapes(body):
    """Each RECT under its LAYER"""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise SystemExit(f"error: unreadable line in the abstract: {line.strip()}")
            found.append((layer, tuple(float(word) for word in words[1:])))
        elif words[0] not in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            raise SystemExit(f"error: unreadable line in the abstract: {line.strip()}")
    return found


def edge(box, width, height):
    x0, y0, x1, y1 = box
    touching = [side for side, on in (("west", x0 <= 0), ("east", x1 >= width),
                                      ("south", y0 <= 0), ("north", y1 >= height)) if on]
    return touching[0] if len(touching) == 1 else None


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--keepout", type=float, default=0.2, help="keep-out as a fraction of width and height")
    args = parser.parse_args()

    print(f"checking {args.lef}")
    width, height, pins, blocked = parse(args.lef.read_text())
    failures = []

    # Find the keep-out from the obstruction that leaves it open on M1
    keepout = None
    m1 = blocked.get("M1", [])
    for box in m1:
        if box[0] == 0 and box[1] == 0 and box[2] == width and box[3] < height:
            corners = [other for other in m1 if other[1] == box[3] and other[3] == height]
            if len(corners) == 1:
                keepout = (corners[0][2], box[3], width, height)
    if keepout is None:
        raise SystemExit("error: the M1 obstruction leaves no north-east corner open")
    print(f"  keep-out from {keepout[0]}, {keepout[1]} to {width}, {height} um")
    if keepout[2] - keepout[0] < args.keepout * width - 1e-6 or keepout[3] - keepout[1] < args.keepout * height - 1e-6:
        failures.append(f"the open corner is smaller than {args.keepout} W x {args.keepout} H")

    # Check the layers over the keep-out
    for layer in OPEN_LAYERS:
        if layer not in blocked:
            failures.append(f"{layer} is not obstructed outside the keep-out")
        for box in blocked.get(layer, []):
            if overlaps(box, keepout):
                failures.append(f"{layer} is obstructed over the keep-out by {box}")
    for layer in USED_LAYERS:
        if (0.0, 0.0, width, height) not in blocked.get(layer, []):
            failures.append(f"{layer} is not obstructed over the whole block")
    print(f"  {len(OPEN_LAYERS)} layers open over the keep-out, {len(USED_LAYERS)} obstructed over the block")

    # Check each signal pin's edge and layer
    signals = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["shapes"]:
                failures.append(f"supply pin {name} has no shape")
            continue
        signals += 1
        expected = next((side for pattern, side in SIDES if pattern.search(name)), None)
        if expected is None:
            failures.append(f"pin {name} belongs to no interface")
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            side = edge(box, width, height)
            if side != expected:
                failures.append(f"pin {name} is on the {side} edge, not the {expected}")
            if layer != PIN_LAYERS[expected]:
                failures.append(f"pin {name} is on {layer}, not {PIN_LAYERS[expected]}")
            if overlaps(box, keepout) or (side == "east" and box[3] > keepout[1]) or (side == "north" and box[2] > keepout[0]):
                failures.append(f"pin {name} is beside or inside the keep-out")
    print(f"  {signals} signal pins checked")
    if signals == 0:
        failures.append("the abstract has no signal pins")

    for failure in failures[:20]:
        print(f"  FAIL {failure}")
    if failures:
        print(f"abstract check: {len(failures)} failures")
        sys.exit(1)
    print("abstract check: all passed")


if __name__ == "__main__":
    main()
