#!/usr/bin/env python3
"""Utilization of both levels as the specification's Sizes section defines it."""
import argparse
import os
import shutil
import sys

# The partition's final database is its slew repair's (flow variant eco).
BUILD = "build/{0}/results/asap7/{0}/{1}/6_final.odb"

parser = argparse.ArgumentParser(
    usage="%(prog)s [--block-odb ODB] [--top-odb ODB] [--block-target 58] [--top-target 52] [--tolerance 3]",
    description="Cell area counts taps and leaves out fill and decap.")
parser.add_argument("--block-odb", default=BUILD.format("ric_antenna", "eco"))
parser.add_argument("--top-odb", default=BUILD.format("aarau_ric", "eco"))
parser.add_argument("--block-target", type=float, default=58.0, help="partition utilization in percent")
parser.add_argument("--top-target", type=float, default=52.0, help="top utilization in percent")
parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target in points")
parser.add_argument("--keepout", type=float, default=40.0, help="side of the PLL keep-out at the top's northeast corner, um")
args = parser.parse_args()

for path in (args.block_odb, args.top_odb):
    if not os.path.isfile(path):
        sys.exit(f"utilization: FAIL no database {path}")

# odb is only importable inside openroad, so start it there
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("utilization: FAIL openroad is not on PATH")
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", sys.argv[0], *sys.argv[1:]])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"utilization: FAIL {path} holds no block")
    return block


def overlap(box, other):
    dx = min(box[2], other[2]) - max(box[0], other[0])
    dy = min(box[3], other[3]) - max(box[1], other[1])
    return max(dx, 0) * max(dy, 0)


def measure(block, keepout):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_box = [v / unit for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macros += overlap([v / unit for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())], core_box)
            continue
        if master.getType() == "CORE_SPACER":
            continue
        cells += master.getWidth() / unit * master.getHeight() / unit
    free = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) - macros
    if keepout:
        die = block.getDieArea()
        corner = (die.xMax() / unit, die.yMax() / unit)
        free -= overlap([corner[0] - keepout, corner[1] - keepout, *corner], core_box)
    if cells <= 0 or free <= 0:
        sys.exit(f"utilization: FAIL {block.getName()}: {cells:.1f} um2 of cells over {free:.1f} um2")
    return cells, free


def judge(name, cells, free, target):
    percent = 100.0 * cells / free
    good = abs(percent - target) <= args.tolerance
    print(f"{'ok  ' if good else 'FAIL'} {name:<12} {cells:9.1f} um2 of cells over {free:9.1f} um2"
          f"  utilization {percent:5.1f}%  target {target:g}% +- {args.tolerance:g}")
    return good


partition = measure(load(args.block_odb), 0.0)
top = measure(load(args.top_odb), args.keepout)
results = [judge("ric_antenna", *partition, args.block_target), judge("aarau_ric", *top, args.top_target)]
if not all(results):
    print("utilization: FAIL a level is off its target")
    sys.exit(1)
print("utilization: pass")
