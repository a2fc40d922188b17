#!/usr/bin/env python3
"""Floorplan and scan check on a placed or routed database, for either level,
or on the flow's settings alone.

A database is read under `openroad -python`; the settings need only python3.
Every failed rule prints a FAIL line, and the exit status is 1 if any rule
failed or could not be checked.
"""
import argparse
import fnmatch
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="the database to check")
parser.add_argument("--settings", action="append", default=[],
                    help="make settings in the order that make reads them, checked without a database")
parser.add_argument("--partition-lef", help="the partition's abstract, for its size in the settings check")
parser.add_argument("--partition", default="ric_antenna", help="master of the hardened partitions")
parser.add_argument("--max-channel", type=float, help="widest channel between partitions in um")
parser.add_argument("--keepout-size", type=float, help="side of the keep-out at the northeast corner in um")
parser.add_argument("--config", help="the level's ORFS config.mk, for its routing layers")
parser.add_argument("--utilization", type=float, help="planned utilization in percent")
parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from it in points")
parser.add_argument("--aspect", type=float, help="die width over height")
parser.add_argument("--max-layer", help="highest routing layer")
parser.add_argument("--pins", action="append", default=[],
                    help="PATTERN[,PATTERN...]=SIDE with SIDE one of N E S W")
parser.add_argument("--macro", action="append", default=[],
                    help="INSTANCE_PATTERN=ORIENT, for example u_ant1=MY")
parser.add_argument("--keepout", help="x0,y0,x1,y1 in um, free of cells")
parser.add_argument("--keepout-layers", help="layers free of wires, vias, pins and supply shapes in the keep-out, as M1,M2,...")
parser.add_argument("--routed", action="store_true", help="the database must hold signal routing")
parser.add_argument("--exclude", action="append", default=[],
                    help="cell masters left out of the utilization, as patterns")
parser.add_argument("--pin-clearance", type=float,
                    help="least distance in um from a signal pin to an obstruction on its layer "
                         "(the level's own, or a macro's outline on a layer that the macro obstructs)")
parser.add_argument("--chains", type=int, help="number of scan chains")
parser.add_argument("--chain-clocks", default="clk_root,clk_d2,clk_d4,pclk",
                    help="clock ports that a chain's domain is named by")
args = parser.parse_args()
if bool(args.odb) == bool(args.settings):
    parser.error("give either --odb or --settings")
if args.keepout_layers and not args.keepout:
    parser.error("--keepout-layers needs --keepout")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


def finish():
    if failures:
        print(f"floorplan check failed: {len(failures)} rules")
        sys.exit(1)
    print("floorplan check passed")
    sys.exit(0)


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return max(dx, 0) * max(dy, 0)


def check_channels(channels):
    """channels: (first, second, width in um) for each facing pair"""
    if not channels:
        fail("channels: no two partitions face each other")
    for first, second, width in channels:
        text = f"channel {first} to {second} {width:.3f} um, at most {args.max_channel}"
        (ok if width <= args.max_channel + 1e-6 else fail)(text)


def facing(boxes):
    """Gaps between partitions that face each other across no other one.

    boxes: name to (x0, y0, x1, y1) in um
    """
    found = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            for low, high, across in ((0, 2, (1, 3)), (1, 3, (0, 2))):
                if min(a[across[1]], b[across[1]]) - max(a[across[0]], b[across[0]]) <= 0:
                    continue
                if a[high] <= b[low]:
                    gap = (a[high], b[low])
                elif b[high] <= a[low]:
                    gap = (b[high], a[low])
                else:
                    continue
                between = [n for n, c in boxes.items() if n not in (first, second)
                           and c[low] < gap[1] and c[high] > gap[0]
                           and min(c[across[1]], a[across[1]], b[across[1]]) > max(c[across[0]], a[across[0]], b[across[0]])]
                if not between:
                    found.append((first, second, gap[1] - gap[0]))
    return found


# settings alone
# The quad and the keep-out are derived from the settings as the floorplan
# script places them, since continuous integration does not place the top.
if args.settings:
    settings = {}
    for path in args.settings:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"settings: cannot read {path} ({error.strerror})")
            continue
        for line in lines:
            found = re.match(r"\s*export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if found and not (found.group(2) == "?" and found.group(1) in settings):
                settings[found.group(1)] = found.group(3)
    size = None
    if not args.partition_lef:
        fail("settings: no --partition-lef for the partition's size")
    else:
        pattern = r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % re.escape(args.partition)
        try:
            found = re.search(pattern, open(args.partition_lef).read(), re.S)
        except OSError:
            found = None
        if found:
            size = (float(found.group(1)), float(found.group(2)))
        else:
            fail(f"settings: no size of {args.partition} in {args.partition_lef}")

    def number_list(name, count):
        values = settings.get(name, "").split()
        try:
            numbers = [float(v) for v in values]
        except ValueError:
            numbers = []
        if len(numbers) != count:
            fail(f"settings: {name} is '{settings.get(name, '')}', not {count} numbers")
            return None
        return numbers

    die = number_list("DIE_AREA", 4)
    core = number_list("CORE_AREA", 4)
    central = number_list("RIC_CENTRAL_CHANNEL", 1)
    middle = number_list("RIC_MIDDLE_CHANNEL", 1)
    keepout = number_list("RIC_KEEPOUT", 1)
    if None not in (size, die, core, central, middle):
        width, height = size
        left, bottom, right, top = core
        row = 0.27
        east_x = left + width + central[0]
        north_y = math.ceil((bottom + height + middle[0]) / row - 1e-6) * row
        boxes = {"u_ant0": (left, north_y, left + width, north_y + height),
                 "u_ant1": (east_x, north_y, east_x + width, north_y + height),
                 "u_ant2": (left, bottom, left + width, bottom + height),
                 "u_ant3": (east_x, bottom, east_x + width, bottom + height)}
        outside = [n for n, b in boxes.items() if b[0] < left or b[1] < bottom or b[2] > right + 1e-6 or b[3] > top + 1e-6]
        text = f"quad of {width} x {height} um partitions in the core {right - left:.3f} x {top - bottom:.3f} um"
        (fail if outside else ok)(text + (f", outside: {outside}" if outside else ""))
        if args.max_channel is not None:
            check_channels(facing(boxes))
    if args.keepout_size is not None and None not in (die, core, keepout):
        side = keepout[0]
        text = f"keep-out {side} x {side} um at the core's northeast corner, planned {args.keepout_size}"
        (ok if side >= args.keepout_size else fail)(text)
        text = f"core {core} is the die {die}, so the keep-out reaches the die's corner"
        (ok if all(abs(c - d) < 1e-6 for c, d in zip(core, die)) else fail)(text)
        if None not in (size, central, middle):
            box = (core[2] - side, core[3] - side, core[2], core[3])
            inside = [n for n, b in boxes.items() if overlap(box, b) > 0]
            text = "keep-out {:.3f},{:.3f},{:.3f},{:.3f} um clear of the partitions".format(*box)
            (fail if inside else ok)(text + (f", overlaps {inside}" if inside else ""))
    finish()

if not os.path.isfile(args.odb):
    fail(f"{args.odb}: no such database")
    finish()

import odb

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL {args.odb}: no block")
    sys.exit(1)
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())


def um(value):
    return value / unit


def area_um2(box):
    return um(box.dx()) * um(box.dy())


def inst_box(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shape_boxes(shape):
    """(layer, rect) of a wire's or a supply wire's shape, each box of a via"""
    if shape.isVia():
        if isinstance(shape, odb.dbShape):
            via = shape.getTechVia() or shape.getVia()
        else:
            via = shape.getTechVia() or shape.getBlockVia()
        x, y = shape.getViaXY()
        return [(b.getTechLayer(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                for b in via.getBoxes()]
    return [(shape.getTechLayer(), rect(shape))]


def signal_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield from shape_boxes(piece.shape)


def supply_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            yield from shape_boxes(sbox)


# utilization as the plan defines it
if args.utilization is not None:
    keepout = [float(v) * unit for v in args.keepout.split(",")] if args.keepout else None
    cells = 0.0
    macros = 0.0
    for inst in insts:
        master = inst.getMaster()
        name = master.getName()
        size = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += overlap(inst_box(inst), (core.xMin(), core.yMin(), core.xMax(), core.yMax())) / unit / unit
            continue
        if name.startswith(("FILLER", "DECAP")) or any(fnmatch.fnmatch(name, p) for p in args.exclude):
            continue
        cells += size
    free = area_um2(core) - macros
    if keepout:
        free -= overlap(keepout, (core.xMin(), core.yMin(), core.xMax(), core.yMax())) / unit / unit
    if free <= 0:
        fail(f"utilization: no free core area ({free:.1f} um2)")
    else:
        percent = 100.0 * cells / free
        text = f"utilization {percent:.1f}% ({cells:.1f} um2 of cells over {free:.1f} um2), planned {args.utilization}% +- {args.tolerance}"
        (ok if abs(percent - args.utilization) <= args.tolerance else fail)(text)

# die shape
if args.aspect is not None:
    aspect = die.dx() / die.dy()
    text = f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.3f}, planned {args.aspect}"
    (ok if abs(aspect - args.aspect) <= 0.01 * args.aspect else fail)(text)

# keep-out
if args.keepout:
    box = [float(v) * unit for v in args.keepout.split(",")]
    inside = [i.getName() for i in insts if overlap(inst_box(i), box) > 0]
    text = f"keep-out {args.keepout} um holds {len(inside)} instances"
    (fail if inside else ok)(text + (f", first {inside[:5]}" if inside else ""))

    # Signal wires, supply wires and pins on the listed layers must stay out.
    # A database with no shape read fails, and so does an unrouted one where
    # routing is expected.
    if args.keepout_layers:
        names = args.keepout_layers.split(",")
        layers = {db.getTech().findLayer(n): n for n in names}
        if None in layers:
            fail(f"keep-out layers: no layer {[n for n in names if db.getTech().findLayer(n) is None]}")
        signal_count = 0
        supply_count = 0
        inside = {}
        for net in block.getNets():
            supply = net.getSigType() in ("POWER", "GROUND")
            for layer, shape in supply_shapes(net) if supply else signal_shapes(net):
                if supply:
                    supply_count += 1
                else:
                    signal_count += 1
                if layer in layers and overlap(shape, box) > 0:
                    inside.setdefault(net.getName(), set()).add(layers[layer])
        for bterm in block.getBTerms():
            for pin in bterm.getBPins():
                for pin_box in pin.getBoxes():
                    if pin_box.getTechLayer() in layers and overlap(rect(pin_box), box) > 0:
                        inside.setdefault(f"pin {bterm.getName()}", set()).add(layers[pin_box.getTechLayer()])
        print(f"     read {signal_count} signal and {supply_count} supply shapes")
        if signal_count + supply_count == 0:
            fail("keep-out layers: no wire or supply shape read")
        if args.routed and signal_count == 0:
            fail("keep-out layers: no signal wire read from a database that should be routed")
        found = sorted(f"{n} on {','.join(sorted(l))}" for n, l in inside.items())
        text = f"keep-out {args.keepout} um holds shapes of {len(found)} nets or pins on {args.keepout_layers}"
        (fail if found else ok)(text + (f", first {found[:5]}" if found else ""))

# channels between the partitions
if args.max_channel is not None:
    boxes = {i.getName(): tuple(um(v) for v in inst_box(i)) for i in insts
             if i.getMaster().getName() == args.partition}
    if len(boxes) < 2:
        fail(f"channels: {len(boxes)} instances of {args.partition}")
    else:
        check_channels(facing(boxes))

# pin sides
sides = {}
for rule in args.pins:
    patterns, _, side = rule.rpartition("=")
    if side not in ("N", "E", "S", "W") or not patterns:
        fail(f"pins: cannot read rule '{rule}'")
        continue
    for pattern in patterns.split(","):
        sides[pattern] = side
if sides:
    wrong = []
    matched = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for p, s in sides.items() if fnmatch.fnmatch(name, p)), None)
        if side is None:
            continue
        matched.update(p for p in sides if fnmatch.fnmatch(name, p))
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        edge = {"N": box.yMax() >= die.yMax(), "S": box.yMin() <= die.yMin(),
                "E": box.xMax() >= die.xMax(), "W": box.xMin() <= die.xMin()}[side]
        if not edge:
            wrong.append(f"{name} not on {side}")
    for pattern in sides:
        if pattern not in matched:
            wrong.append(f"pattern {pattern} matches no port")
    (fail if wrong else ok)(f"pin sides: {len(wrong)} wrong" + (f", first {wrong[:8]}" if wrong else ""))

# signal pins clear of the obstructions on their layer
if args.pin_clearance is not None:
    obstructing = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructing.append((box.getTechLayer().getName(), rect(box), "obstruction"))
    for inst in insts:
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for layer in sorted({box.getTechLayer().getName() for box in master.getObstructions()}):
            obstructing.append((layer, inst_box(inst), inst.getName()))
    if not obstructing:
        fail("pin clearance: the database has no obstruction to measure from")
    limit = args.pin_clearance * unit
    near = []
    measured = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                measured += 1
                layer = box.getTechLayer().getName()
                for other_layer, other, owner in obstructing:
                    if other_layer != layer:
                        continue
                    dx = max(0, other[0] - box.xMax(), box.xMin() - other[2])
                    dy = max(0, other[1] - box.yMax(), box.yMin() - other[3])
                    distance = (dx * dx + dy * dy) ** 0.5
                    if distance < limit:
                        near.append(f"{bterm.getName()} {um(distance):.3f} um from {owner} on {layer}")
    if not measured:
        fail("pin clearance: no signal pin shape")
    else:
        text = (f"pin clearance: {len(near)} of {measured} signal pin shapes closer than "
                f"{args.pin_clearance} um to an obstruction on their layer")
        (fail if near else ok)(text + (f", first {near[:8]}" if near else ""))

# macro orientation
for rule in args.macro:
    pattern, _, orient = rule.partition("=")
    found = [i for i in insts if i.getMaster().isBlock() and fnmatch.fnmatch(i.getName(), pattern)]
    if not found:
        fail(f"macro {pattern}: no such macro")
    for inst in found:
        text = f"macro {inst.getName()} orientation {inst.getOrient()}, planned {orient}"
        (ok if inst.getOrient() == orient else fail)(text)

# routing layers
if args.max_layer:
    tech = db.getTech()
    top = tech.findLayer(args.max_layer)
    if top is None:
        fail(f"layers: no layer {args.max_layer}")
    else:
        settings = {}
        if args.config:
            for line in open(args.config):
                found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S*)", line)
                if found:
                    settings[found.group(1)] = found.group(2)
            setting = settings.get("MAX_ROUTING_LAYER")
            text = f"config MAX_ROUTING_LAYER {setting}, planned {args.max_layer}"
            (ok if setting == args.max_layer else fail)(text)
        high = top.getRoutingLevel()
        above = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, _ in signal_shapes(net):
                if layer is not None and layer.getRoutingLevel() > high:
                    above.add(net.getName())
        # The supply grid may go higher than the signal routing (the top's M8
        # and M9 straps), so only signal pins count here.
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > high:
                        above.add(bterm.getName())
        text = f"no signal routed or pinned above {args.max_layer}"
        (fail if above else ok)(text + (f": {sorted(above)[:5]}" if above else ""))

# scan chains
if args.chains is not None:
    clocks = args.chain_clocks.split(",")

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def domain(net):
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getName() in clocks:
                    return bterm.getName()
            driver = driver_of(net)
            if driver is None:
                return None
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = inst.findITerm("A").getNet()
            else:
                return None
        return None

    def next_stop(net, seen):
        """The scan input or port that a chain net reaches, through buffers."""
        stops = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                stops.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                stops.append(("flop", inst))
            elif re.match(r"(BUF|HB)", master) and inst.getName() not in seen:
                seen.add(inst.getName())
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    stops += next_stop(out, seen)
        return stops

    scan_flops = {i.getName(): i for i in insts if i.getMaster().getName().startswith("SDF")}
    chained = set()
    chains = 0
    ins = sorted((b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())),
                 key=lambda b: b.getName())
    for bterm in ins:
        net = bterm.getNet()
        flops = []
        end = None
        while net is not None:
            stops = next_stop(net, set())
            scan_stops = [s for s in stops if s[0] == "flop" or s[1].startswith("scan_out")]
            if len(scan_stops) != 1:
                break
            kind, item = scan_stops[0]
            if kind == "port":
                end = item
                break
            if item.getName() in chained:
                fail(f"chain {bterm.getName()}: {item.getName()} is on two chains")
                break
            chained.add(item.getName())
            flops.append(item)
            net = item.findITerm("QN").getNet()
        if not flops:
            continue
        chains += 1
        domains = {domain(f.findITerm("CLK").getNet()) for f in flops}
        text = f"chain {bterm.getName()} to {end}: {len(flops)} flops on {sorted(map(str, domains))}"
        (ok if end and len(domains) == 1 and None not in domains else fail)(text)
    (ok if chains == args.chains else fail)(f"{chains} scan chains, planned {args.chains}")
    loose = sorted(set(scan_flops) - chained)
    text = f"{len(loose)} of {len(scan_flops)} scan flops on no chain"
    (fail if loose or not scan_flops else ok)(text + (f", first {loose[:5]}" if loose else ""))

finish()
