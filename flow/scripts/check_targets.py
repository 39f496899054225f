"""Floorplan and scan targets of the placed block"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
FROZEN_DIE_UM = (133.92, 174.15)
ASPECT = 1.3
KEEPOUT = 0.2
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
MIN_CHANNEL_UM = 10.0
CHAINS = 16
CFG_CHAIN = 15
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")

# Each macro faces its pins (west in R0, east in MY) towards its logic
ORIENTATIONS = {
    "u_hint_queue": "R0",
    "u_filter_bank0": "MY",
    "u_filter_bank1": "R0",
    "u_stage_b0_l0": "MY",
    "u_stage_b1_l0": "MY",
    "u_stage_b0_l1": "R0",
    "u_stage_b1_l1": "R0",
}

SIDES = [
    (re.compile(r"^l2_"), "west"),
    (re.compile(r"^dec_"), "north"),
    (re.compile(r"^btb_"), "east"),
    (re.compile(r"^(axi_|clk_|rst_|scan_|evt_)"), "south"),
]

ORDERED_BUSES = {
    "l2_rsp_data": "y",
    "l2_req_addr": "y",
    "dec_hint0": "x",
    "dec_hint1": "x",
    "btb_entry0": "y",
    "btb_entry1": "y",
    "axi_wdata": "x",
    "axi_rdata": "x",
}


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"error: database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def find_keepout(block):
    core = block.getCoreArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() == core.xMax() and box.yMax() == core.yMax() and not blockage.isSoft():
            return blockage
    return None


def keepout_region(block):
    """The keep-out from its blockage's corner to the die's north-east corner"""
    blockage = find_keepout(block)
    if blockage is None:
        return None
    die = block.getDieArea()
    box = blockage.getBBox()
    return (box.xMin(), box.yMin(), die.xMax(), die.yMax())


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def check_utilization(block, dbu, failures):
    """Outline and utilization outside the keep-out at the floorplan

    The outline was sized at RTL freeze for 53% (doc/plan.rst) and is fixed
    since: the die must be the frozen one, and the utilization may not fall
    below 53% less the tolerance. A netlist that grew after freeze fills the
    fixed outline further, which routing and sign-off judge.
    """
    core = block.getCoreArea()
    keepout = keepout_region(block)
    if keepout is None:
        failures.append("no keep-out blockage, so the free core area is unknown")
        return
    core_box = box_tuple(core)
    taken = (min(keepout[2], core_box[2]) - keepout[0]) * (min(keepout[3], core_box[3]) - keepout[1])
    free = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) - taken
    area = 0
    for inst in block.getInsts():
        if is_tap(inst):
            continue
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / free
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    print(f"  die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.4f}")
    print(f"  cells and macros {area / dbu ** 2:.1f} um2 over {free / dbu ** 2:.1f} um2 outside the keep-out: {utilization:.2f}%")
    width, height = die.dx() / dbu, die.dy() / dbu
    if abs(width - FROZEN_DIE_UM[0]) > 0.001 or abs(height - FROZEN_DIE_UM[1]) > 0.001:
        failures.append(f"the die is {width:.3f} x {height:.3f} um, not the frozen outline "
                        f"{FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")
    if utilization < TARGET_UTILIZATION - UTILIZATION_TOLERANCE:
        failures.append(f"utilization outside the keep-out is {utilization:.2f}%, below {TARGET_UTILIZATION}% - {UTILIZATION_TOLERANCE}")
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        failures.append(f"the die is {aspect:.4f} times taller than wide, not {ASPECT}")


def check_keepout(block, dbu, failures):
    """Keep-out size, blockages, and nothing inside it"""
    keepout = keepout_region(block)
    if keepout is None:
        failures.append("no hard placement blockage in the north-east corner of the core")
        return
    die = block.getDieArea()
    width = (keepout[2] - keepout[0]) / die.dx()
    height = (keepout[3] - keepout[1]) / die.dy()
    print(f"  keep-out {width:.4f} W x {height:.4f} H from ({keepout[0] / dbu:.3f}, {keepout[1] / dbu:.3f})")
    site = block.getRows()[0].getSite()
    if not KEEPOUT <= width < KEEPOUT + site.getWidth() / die.dx() + 1e-9:
        failures.append(f"keep-out is {width:.4f} of the width, not {KEEPOUT}")
    if not KEEPOUT <= height < KEEPOUT + site.getHeight() / die.dy() + 1e-9:
        failures.append(f"keep-out is {height:.4f} of the height, not {KEEPOUT}")

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box_tuple(box) == keepout:
            covered.add(box.getTechLayer().getName())
    for layer in KEEPOUT_LAYERS:
        if layer not in covered:
            failures.append(f"no routing blockage on {layer} over the keep-out")

    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_tuple(inst.getBBox()), keepout)]
    if inside:
        failures.append(f"{len(inside)} instances in the keep-out, such as {inside[0]}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_tuple(row.getBBox()), keepout)]
    if rows:
        failures.append(f"{len(rows)} rows reach into the keep-out, such as {rows[0]}")
    pins = [bterm.getName() for bterm in signal_terminals(block) for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if overlaps(box_tuple(box), keepout)]
    if pins:
        failures.append(f"{len(pins)} pins in the keep-out, such as {pins[0]}")
    wired = keepout_wires(block, keepout)
    if wired:
        failures.append(f"{len(wired)} nets are routed below M5 in the keep-out, such as {wired[0]}")


def keepout_wires(block, keepout):
    """Nets with routed shapes on the blocked layers inside the keep-out"""
    nets = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        found = False
        paths.begin(wire)
        while not found and paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.shape.getTechLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS \
                        and overlaps(box_tuple(shape.shape.getBox()), keepout):
                    found = True
        if found:
            nets.append(net.getName())
    return nets


def signal_terminals(block):
    """Ports other than the supply pins that the grid puts on M9"""
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_pins(block, dbu, failures):
    """Every port on its edge, and buses in bit order"""
    die = block.getDieArea()
    counts = {}
    positions = {}
    for bterm in signal_terminals(block):
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None or bterm.getFirstPinPlacementStatus() == "NONE":
            failures.append(f"pin {name} is not placed")
            continue
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "inside"
        expected = next((edge for pattern, edge in SIDES if pattern.search(name)), None)
        if expected is None:
            failures.append(f"pin {name} belongs to no interface")
        elif side != expected:
            failures.append(f"pin {name} is on the {side} edge, not the {expected}")
        counts[side] = counts.get(side, 0) + 1
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            positions.setdefault(match.group(1), {})[int(match.group(2))] = centre
    print("  " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    for bus, axis in ORDERED_BUSES.items():
        bits = positions.get(bus, {})
        if not bits:
            failures.append(f"bus {bus} has no pins")
            continue
        index = 0 if axis == "x" else 1
        coordinates = [bits[bit][index] for bit in sorted(bits)]
        if any(b <= a for a, b in zip(coordinates, coordinates[1:])):
            failures.append(f"bus {bus} is not in bit order along {axis}")


def check_macros(block, dbu, failures):
    """Orientation, and a free channel in front of each pin edge"""
    core = box_tuple(block.getCoreArea())
    keepout = keepout_region(block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    channel = round(MIN_CHANNEL_UM * dbu)
    found = set()
    for inst in macros:
        match = re.search(r"(?:^|[./])(u_\w+)[./]u_macro$", inst.getName())
        unit = match.group(1) if match else None
        if unit not in ORIENTATIONS:
            failures.append(f"macro {inst.getName()} is not one of the planned instances")
            continue
        found.add(unit)
        orient = inst.getOrient()
        print(f"  {unit:15s} {orient:3s} at ({inst.getBBox().xMin() / dbu:.3f}, {inst.getBBox().yMin() / dbu:.3f})")
        if orient != ORIENTATIONS[unit]:
            failures.append(f"{unit} is {orient}, not {ORIENTATIONS[unit]}, so its pins face away from its logic")
            continue
        box = box_tuple(inst.getBBox())
        if orient == "R0":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        if front[0] < core[0] or front[2] > core[2]:
            failures.append(f"{unit} faces the core edge with less than {MIN_CHANNEL_UM} um")
        if keepout and overlaps(front, keepout):
            failures.append(f"{unit} faces the keep-out")
        for other in macros:
            if other is not inst and overlaps(front, box_tuple(other.getBBox())):
                failures.append(f"{unit} has {other.getName()} within {MIN_CHANNEL_UM} um of its pins")
    for unit in ORIENTATIONS:
        if unit not in found:
            failures.append(f"no macro for {unit}")


def clock_port(net, memo):
    """The clock port behind a clock pin's net, through gates and buffers"""
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = None
    port = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            port = bterm.getName()
    if port is None:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            source = "CLK" if master.startswith("ICG") else "A"
            if master.startswith("ICG") or re.match(r"(BUF|INV|CKINV|HB)", master):
                upstream = inst.findITerm(source).getNet()
                if upstream is not None:
                    port = clock_port(upstream, memo)
    memo[name] = port
    return port


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip())
        elif line.strip():
            raise SystemExit(f"error: unparsed line in {path}: {line}")
    return chains


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def behind_buffers(net):
    """The net that drives a net through any buffers, such as hold buffers on a shift path"""
    while net is not None:
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getMaster().getName().startswith(("BUF", "HB")):
            return net
        net = net_of(driver, "A")
    return None


def check_chains(block, dbu, chain_file, failures):
    """Chain count, clock domain and connection of every chain"""
    if not Path(chain_file).is_file():
        failures.append(f"chain file {chain_file} is missing")
        return
    chains = read_chains(chain_file)
    if sorted(chains) != list(range(CHAINS)):
        failures.append(f"expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    memo = {}
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    core_lengths = []
    for number, chain in sorted(chains.items()):
        expected_clock = "clk_cfg" if number == CFG_CHAIN else "clk_core"
        flops = chain["flops"]
        if chain["clock"] != expected_clock:
            failures.append(f"chain {number} is listed on {chain['clock']}, not {expected_clock}")
        if len(flops) != chain["length"]:
            failures.append(f"chain {number} lists {len(flops)} flops, not {chain['length']}")
        if not flops:
            failures.append(f"chain {number} is empty")
            continue
        if expected_clock == "clk_core":
            core_lengths.append(len(flops))
        previous = None
        for position, name in enumerate(flops):
            inst = block.findInst(name)
            if inst is None:
                failures.append(f"chain {number}: flop {name} is not in the design")
                return
            if name in seen:
                failures.append(f"flop {name} is in two chains")
            seen.add(name)
            clock = clock_port(net_of(inst, "CLK"), memo)
            if clock != expected_clock:
                failures.append(f"chain {number}: {name} is clocked by {clock}, not {expected_clock}")
            scan_in = net_of(inst, "SI")
            if position == 0:
                port_net = behind_buffers(scan_in)
                ports = [b.getName() for b in port_net.getBTerms()] if port_net else []
                if f"scan_in[{number}]" not in ports:
                    failures.append(f"chain {number} does not start at scan_in[{number}]")
            elif scan_in is None or behind_buffers(scan_in) != previous:
                failures.append(f"chain {number}: {name} does not follow {flops[position - 1]}")
            previous = net_of(inst, "QN")
            if net_of(inst, "SE") is None:
                failures.append(f"chain {number}: {name} has no scan enable")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        if scan_out is None or behind_buffers(scan_out.getNet()) != previous:
            failures.append(f"chain {number} does not end at scan_out[{number}]")
        if re.search(r"(^|[._])(rst|reset)", flops[-1], re.IGNORECASE):
            failures.append(f"chain {number} ends on the reset register {flops[-1]}")
    missing = scan_flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        failures.append(f"clk_core chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    if core_lengths:
        print(f"  {len(chains)} chains, clk_core {min(core_lengths)} to {max(core_lengths)} flops, "
              f"clk_cfg {len(chains.get(CFG_CHAIN, {}).get('flops', []))}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_layers(block, dbu, settings, limits, failures):
    """Signal layers within M1 to M7, supply layers up to M9"""
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    order = [f"M{n}" for n in range(1, 10)]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        if value is None:
            failures.append(f"the flow sets no {key}")
        elif value not in order or order.index(value) > order.index(top):
            failures.append(f"{key} is {value}, beyond the signal layers M1 to {top}")
    print(f"  signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"clocks from {settings.get('MIN_CLK_ROUTING_LAYER')}")
    for bterm in signal_terminals(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS or order.index(layer) > order.index(top):
                    failures.append(f"pin {bterm.getName()} is on {layer}")
    # Count straps, not the small landing shapes of the via stacks
    supply_layers = set()
    landing = dbu
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or max(box.getDX(), box.getDY()) < landing:
                    continue
                layer = box.getTechLayer().getName()
                if special:
                    supply_layers.add(layer)
                elif order.index(layer) > order.index(top):
                    failures.append(f"signal net {net.getName()} has a special wire on {layer}")
    print(f"  supply straps on {', '.join(sorted(supply_layers))}")
    for layer in supply_layers:
        if layer not in SUPPLY_LAYERS or order.index(layer) > order.index(top_supply):
            failures.append(f"supply straps on {layer}")
    if top_supply not in supply_layers:
        failures.append(f"the grid does not reach {top_supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text())
    settings = read_settings(args.settings)
    floorplan, floorplan_dbu = load(args.floorplan)
    placed, dbu = load(args.placed)
    checks = {
        "utilization": lambda f: check_utilization(floorplan, floorplan_dbu, f),
        "keepout": lambda f: check_keepout(placed, dbu, f),
        "pins": lambda f: check_pins(placed, dbu, f),
        "macros": lambda f: check_macros(placed, dbu, f),
        "chains": lambda f: check_chains(placed, dbu, args.chains, f),
        "layers": lambda f: check_layers(placed, dbu, settings, limits, f),
    }
    unknown = set(args.only) - set(checks)
    if unknown:
        raise SystemExit(f"error: unknown checks {sorted(unknown)}")

    failed = 0
    for name, check in checks.items():
        if args.only and name not in args.only:
            continue
        print(f"checking {name}")
        failures = []
        check(failures)
        for failure in failures[:20]:
            print(f"  FAIL: {failure}")
        if len(failures) > 20:
            print(f"  FAIL: {len(failures) - 20} more")
        print(f"{name}: {'FAIL' if failures else 'pass'}")
        failed += bool(failures)
    if failed:
        print(f"project checks: {failed} failed")
        sys.exit(1)
    print("project checks: all passed")


if __name__ == "__main__":
    main()
