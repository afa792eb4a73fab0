"""Floorplan, pin, scan and layer targets, held against the placed design.

Run under OpenROAD's Python:
    openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
        --floorplan build/flow/2_floorplan.odb --placed build/flow/5_place.odb
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from checks import Checker, load

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
MAX_ASPECT = 1.2
MIN_GAP_UM = 14.0
CHAINS = 12
CHAIN_BALANCE = 1.10
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M7", "M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# role: master, orientation
MACROS = {
    "psum0": ("fakeram7_2048x39", "MY"),
    "psum1": ("fakeram7_2048x39", "R0"),
    "wbuf0": ("fakeram_256x128", "MY"),
    "wbuf2": ("fakeram_256x128", "MY"),
    "wbuf1": ("fakeram_256x128", "R0"),
    "wbuf3": ("fakeram_256x128", "R0"),
    "twid": ("fakeram7_256x32", "R0"),
}

# port prefix: edge, layer (the last entry takes every other port)
SIDES = [
    ("probe_", "west", "M6"),
    ("coef_", "east", "M6"),
    ("csr_", "north", "M5"),
    ("", "south", "M5"),
]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def find_macros(block):
    found = {}
    for role, (master, _) in MACROS.items():
        matches = [
            inst for inst in block.getInsts()
            if inst.getMaster().getName() == master
            and role in inst.getName().replace("/", ".").split(".")
        ]
        if len(matches) != 1:
            raise RuntimeError(f"expected one {master} named {role}, found {len(matches)}")
        found[role] = matches[0]
    return found


def cell_areas(block):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not master.getName().startswith("TAPCELL"):
            cells += area
    return cells, macros


def polygon_area(polygon):
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) // 2


def check_outline(checker, floorplan_block, block):
    cells, macros = cell_areas(floorplan_block)
    core = floorplan_block.getCoreArea()
    utilization = (cells + macros) / core.area()
    checker.result(
        "utilization at floorplan",
        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        f"{100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)",
    )
    for name, polygon, rect in (
        ("die", block.getDieAreaPolygon(), block.getDieArea()),
        ("core", block.getCoreAreaPolygon(), block.getCoreArea()),
    ):
        rectangle = polygon is None or polygon_area(polygon) == rect.area()
        aspect = max(rect.dx(), rect.dy()) / min(rect.dx(), rect.dy())
        checker.result(
            f"{name} outline",
            rectangle and aspect <= MAX_ASPECT,
            f"{microns(block, rect.dx()):.3f} x {microns(block, rect.dy()):.3f} um, "
            f"aspect {aspect:.3f}, {'rectangle' if rectangle else 'not a rectangle'}",
        )


def pins_off_track(block, inst):
    # The pins are M4 squares as wide as a wire, so their centres must lie on a track.
    layer = block.getDataBase().getTech().findLayer("M4")
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternY(0)
    off = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = iterm.getBBox()
        centre = (box.yMin() + box.yMax()) // 2
        if (centre - origin) % step:
            off += 1
    return off


def check_macros(checker, db, block, macros):
    grid = db.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    row = block.getRows()[0]
    site = row.getSite()
    for role, inst in macros.items():
        expected = MACROS[role][1]
        orientation = inst.getOrient()
        checker.result(f"{role} orientation", orientation == expected, f"{orientation} (expected {expected})")
        x0, y0, x1, y1 = box_of(inst.getBBox())
        problems = []
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if x0 < core.xMin() or y0 < core.yMin() or x1 > core.xMax() or y1 > core.yMax():
            problems.append("outside the core")
        if x0 % grid or y0 % grid:
            problems.append("off the manufacturing grid")
        if (x0 - core.xMin()) % site.getWidth():
            problems.append("off the placement sites")
        off_track = pins_off_track(block, inst)
        if off_track:
            problems.append(f"{off_track} pins off the M4 tracks")
        for other_role, other in macros.items():
            if other_role <= role:
                continue
            ox0, oy0, ox1, oy1 = box_of(other.getBBox())
            if ox0 < x1 and x0 < ox1 and oy0 < y1 and y0 < oy1:
                problems.append(f"overlaps {other_role}")
        checker.result(
            f"{role} placement",
            not problems,
            ", ".join(problems) if problems else f"at {microns(block, x0):.3f} {microns(block, y0):.3f} um",
        )

    # west to east along the data flow
    left = {role: inst.getBBox().xMin() for role, inst in macros.items()}
    bottom = {role: inst.getBBox().yMin() for role, inst in macros.items()}
    order = [
        left["psum0"] == core.xMin(),
        left["psum0"] < left["psum1"] < left["wbuf0"] < left["twid"] < left["wbuf1"],
        left["wbuf0"] == left["wbuf2"] and left["wbuf1"] == left["wbuf3"],
        bottom["wbuf0"] > bottom["wbuf2"] and bottom["wbuf1"] > bottom["wbuf3"],
        core.yMax() - macros["twid"].getBBox().yMax() < site.getHeight(),
    ]
    checker.result(
        "macro order",
        all(order),
        "psum0 flush west, psum1, left column, twid at the north edge, right column"
        if all(order) else f"out of order {order}",
    )


def gaps(block, macros):
    core = block.getCoreArea()
    boxes = [box_of(inst.getBBox()) for inst in macros.values()]
    found = set()
    for box in boxes:
        x0, y0, x1, y1 = box
        west, south, east, north = core.xMin(), core.yMin(), core.xMax(), core.yMax()
        for other in boxes:
            if other == box:
                continue
            ox0, oy0, ox1, oy1 = other
            if oy0 < y1 and oy1 > y0:
                if ox1 <= x0:
                    west = max(west, ox1)
                if ox0 >= x1:
                    east = min(east, ox0)
            if ox0 < x1 and ox1 > x0:
                if oy1 <= y0:
                    south = max(south, oy1)
                if oy0 >= y1:
                    north = min(north, oy0)
        for size, gap in (
            (x0 - west, (west, y0, x0, y1)),
            (east - x1, (x1, y0, east, y1)),
            (y0 - south, (x0, south, x1, y0)),
            (north - y1, (x0, y1, x1, north)),
        ):
            if 0 < size < MIN_GAP_UM * block.getDbUnitsPerMicron():
                found.add(gap)
    return sorted(found)


def check_keepouts(checker, block, macros):
    blockages = [
        box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()
    ]
    narrow = gaps(block, macros)
    open_gaps = []
    for gap in narrow:
        gx0, gy0, gx1, gy1 = gap
        covered = any(
            bx0 <= gx0 and by0 <= gy0 and bx1 >= gx1 and by1 >= gy1
            for bx0, by0, bx1, by1 in blockages
        )
        if not covered:
            open_gaps.append(" ".join(f"{microns(block, value):.3f}" for value in gap))
    checker.result(
        "keep-outs",
        not open_gaps,
        f"{len(narrow)} gaps under {MIN_GAP_UM:g} um, all blocked"
        if not open_gaps else "unblocked: " + "; ".join(open_gaps),
    )


def supply_shapes(block):
    shapes = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires() if net is not None else []:
            for box in swire.getWires():
                if not box.isVia():
                    shapes.setdefault(box.getTechLayer().getName(), []).append(box_of(box))
    return shapes


def check_pins(checker, block):
    die = block.getDieArea()
    straps = supply_shapes(block)
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        edge, layer = next((edge, layer) for prefix, edge, layer in SIDES if name.startswith(prefix))
        pins = bterm.getBPins()
        if not pins or bterm.getFirstPinPlacementStatus() == "NONE":
            wrong.append(f"{name} unplaced")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                found = {
                    "west": box.xMin() == die.xMin(),
                    "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(),
                    "north": box.yMax() == die.yMax(),
                }
                pin_layer = box.getTechLayer().getName()
                if not found[edge] or pin_layer != layer:
                    wrong.append(f"{name} on {pin_layer} not at the {edge} edge on {layer}")
                x0, y0, x1, y1 = box_of(box)
                if any(sx0 < x1 and x0 < sx1 and sy0 < y1 and y0 < sy1 for sx0, sy0, sx1, sy1 in straps.get(pin_layer, [])):
                    wrong.append(f"{name} overlaps a supply strap on {pin_layer}")
        counted += 1
    checker.result(
        "pin sides",
        not wrong and counted > 0,
        f"{counted} signal pins by interface" if not wrong else "; ".join(wrong[:10]),
    )


def check_layers(checker, db, block):
    tech = db.getTech()
    low = tech.findRoutingLayer(block.getMinRoutingLayer()).getName()
    high = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    checker.result(
        "signal routing layers",
        (low, high) == SIGNAL_LAYERS,
        f"{low} to {high} (expected {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})",
    )
    top_signal = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    problems = []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                if not special:
                    problems.append(f"special wire of {net.getName()} on {name}")
        wire = net.getWire()
        if wire is not None and not special:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            while True:
                shape = odb.dbShape()
                if not shapes.next(shape):
                    break
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > top_signal:
                    problems.append(f"{net.getName()} routed on {shape.getTechLayer().getName()}")
                    break
    supply_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            problems.append(f"no {name} net")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
        pin_layers = {
            box.getTechLayer().getName()
            for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
        }
        if pin_layers != {SUPPLY_PIN_LAYER}:
            problems.append(f"{name} pins on {sorted(pin_layers)}")
    for layer in SUPPLY_LAYERS:
        if layer not in supply_layers:
            problems.append(f"no supply straps on {layer}")
    checker.result(
        "supply and signal layers",
        not problems,
        f"supply on {', '.join(sorted(supply_layers))}, pins on {SUPPLY_PIN_LAYER}"
        if not problems else "; ".join(problems[:10]),
    )

    unconnected = [
        f"{inst.getName()}/{iterm.getMTerm().getName()}"
        for inst in block.getInsts() for iterm in inst.getITerms()
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None
    ]
    checker.result(
        "supply pins",
        not unconnected,
        "every supply pin on its net" if not unconnected else f"{len(unconnected)} unconnected: {unconnected[:5]}",
    )


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net, cache):
    if net is None:
        return None
    name = net.getName()
    if name in cache:
        return cache[name]
    found = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            found = bterm.getName()
    for iterm in net.getITerms():
        if found or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        source = inst.findITerm(pin)
        if source is not None:
            found = clock_port(source.getNet(), cache)
    cache[name] = found
    return found


def chain_step(net):
    """The next scan elements seen from a net, through any buffers: ('flop', inst),
    ('lockup', inst) or ('port', name)."""
    steps = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                steps.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                steps.append(("flop", inst))
            elif master.startswith("DLL") and pin == "D" and inst.getName().startswith("scan_"):
                steps.append(("lockup", inst))
            elif master.startswith(("BUF", "HB")):
                output = output_iterm(inst)
                if output is not None and output.getNet() is not None:
                    nets.append(output.getNet())
    return steps


def check_chains(checker, block):
    clocks = {}
    scan_flops = {
        inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")
    }
    plain = [
        inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith(("DFFH", "DFFL"))
    ]
    checker.result("scan flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain flops")

    seen = set()
    lengths = []
    problems = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            problems.append(f"scan_in[{chain}] missing or unconnected")
            lengths.append(0)
            continue
        net = start.getNet()
        length = 0
        previous = None
        pending_lockup = None
        ended = False
        while not ended:
            steps = chain_step(net)
            if len(steps) != 1:
                problems.append(f"chain {chain} forks or breaks at net {net.getName()} ({len(steps)} ways on)")
                break
            kind, item = steps[0]
            if kind == "port":
                ended = item == f"scan_out[{chain}]"
                if not ended:
                    problems.append(f"chain {chain} ends on {item}")
                break
            if kind == "lockup":
                pending_lockup = item
                net = item.findITerm("Q").getNet()
                continue
            clock = clock_port(item.findITerm("CLK").getNet(), clocks)
            if previous is not None:
                previous_clock = clock_port(previous.findITerm("CLK").getNet(), clocks)
                if clock != previous_clock and pending_lockup is None:
                    problems.append(f"chain {chain} changes clock at {item.getName()} without a lockup latch")
                if pending_lockup is not None:
                    latch_clock = clock_port(pending_lockup.findITerm("CLK").getNet(), clocks)
                    if latch_clock != previous_clock:
                        problems.append(f"lockup {pending_lockup.getName()} is not on the launching clock")
            if item.getName() in seen:
                problems.append(f"{item.getName()} sits in two chains")
                break
            seen.add(item.getName())
            length += 1
            previous = item
            pending_lockup = None
            net = item.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} stops at {item.getName()}")
                break
        lengths.append(length)
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flops in no chain")
    balance = max(lengths) / min(lengths) if min(lengths) > 0 else math.inf
    if balance > CHAIN_BALANCE:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    checker.result(
        "scan chains",
        not problems,
        f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops (ratio {balance:.3f})"
        if not problems else "; ".join(problems[:10]),
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after global placement and scan stitching")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        _, floorplan_block = load(arguments.floorplan)
        db, block = load(arguments.placed)
        macros = find_macros(block)
        check_outline(checker, floorplan_block, block)
        check_macros(checker, db, block, macros)
        check_keepouts(checker, block, macros)
        check_pins(checker, block)
        check_layers(checker, db, block)
        check_chains(checker, block)
    except Exception as error:  # a check that can't run fails
        checker.result("check", False, f"could not run: {error}")

    checker.finish("check_floorplan")


if __name__ == "__main__":
    main()
