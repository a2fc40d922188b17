#!/usr/bin/env python3
"""SLVT cells over all standard cells, per level and for the whole chip."""
import argparse
import os
import shutil
import sys

# The partition's final database is its slew repair's (flow variant eco).
BUILD = "build/{0}/results/asap7/{0}/{1}/6_final.odb"

parser = argparse.ArgumentParser(
    usage="%(prog)s [--block-odb ODB] [--top-odb ODB] [--copies 4] [--limit 28]",
    description="Fill, decap and tap cells are left out of both counts.")
parser.add_argument("--block-odb", default=BUILD.format("ric_antenna", "eco"))
parser.add_argument("--top-odb", default=BUILD.format("aarau_ric", "eco"))
parser.add_argument("--copies", type=int, default=4, help="partition instances at the top")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
args = parser.parse_args()

for path in (args.block_odb, args.top_odb):
    if not os.path.isfile(path):
        sys.exit(f"slvt_share: FAIL no database {path}")

# odb is only importable inside openroad, so start it there
try:
    import odb
except ImportError:
    if not shutil.which("openroad"):
        sys.exit("slvt_share: FAIL openroad is not on PATH")
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", sys.argv[0], *sys.argv[1:]])

FLAVORS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def count(path, copies_expected):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"slvt_share: FAIL {path} holds no block")
    flavors = {"SLVT": 0, "LVT": 0, "RVT": 0}
    unknown = set()
    copies = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            copies += master.getName() == "ric_antenna"
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        flavor = next((f for suffix, f in FLAVORS.items() if master.getName().endswith(suffix)), None)
        if flavor is None:
            unknown.add(master.getName())
            continue
        flavors[flavor] += 1
    if unknown:
        sys.exit(f"slvt_share: FAIL {path}: no threshold flavour for {sorted(unknown)[:5]}")
    if copies != copies_expected:
        sys.exit(f"slvt_share: FAIL {path} has {copies} partition instances, expected {copies_expected}")
    return flavors


def line(name, flavors):
    cells = sum(flavors.values())
    if cells == 0:
        sys.exit(f"slvt_share: FAIL {name} has no standard cells")
    share = 100.0 * flavors["SLVT"] / cells
    verdict = "ok  " if share <= args.limit else "FAIL"
    print(f"{verdict} {name:<12} {cells:>8} cells  SLVT {flavors['SLVT']:>7}  LVT {flavors['LVT']:>7}"
          f"  RVT {flavors['RVT']:>7}  SLVT share {share:5.1f}%  limit {args.limit:g}%")
    return share <= args.limit


partition = count(args.block_odb, 0)
top = count(args.top_odb, args.copies)
chip = {flavor: args.copies * partition[flavor] + top[flavor] for flavor in partition}

results = [line("ric_antenna", partition), line("aarau_ric", top), line("whole chip", chip)]
if not all(results):
    print("slvt_share: FAIL SLVT share over its limit")
    sys.exit(1)
print("slvt_share: pass")
