#!/usr/bin/env python3
"""Floorplan and scan check on a placed database, for either level.

Run under `openroad -python`. Every failed rule prints a FAIL line, and the
exit status is 1 if any rule failed or could not be checked.
"""
import argparse
import fnmatch
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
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
parser.add_argument("--exclude", action="append", default=[],
                    help="cell masters left out of the utilization, as patterns")
parser.add_argument("--chains", type=int, help="number of scan chains")
parser.add_argument("--chain-clocks", default="clk_root,clk_d2,clk_d4,pclk",
                    help="clock ports that a chain's domain is named by")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def ok(message):
    print(f"ok   {message}")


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


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return max(dx, 0) * max(dy, 0)


def inst_box(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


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
            wire = net.getWire()
            if wire is None:
                continue
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                layer = shape.getTechLayer()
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

if failures:
    print(f"floorplan check failed: {len(failures)} rules")
    sys.exit(1)
print("floorplan check passed")
