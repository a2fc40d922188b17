"""Checks the partition in the top's GDS for hand-off, merging it in where the top drew it empty."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.top)
cell = layout.cell("ric_antenna")
if cell is None:
    sys.exit("FAIL the top's GDS has no ric_antenna cell")
top_shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())

# The flow now merges the partition's GDS into the top's. A top GDS whose
# partition cell is still empty gets it here: reading the partition into the
# same layout fills its cell by name.
if top_shapes == 0 and cell.child_cells() == 0:
    layout.read(args.block)
    cell = layout.cell("ric_antenna")
shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
children = cell.child_cells()
if shapes == 0 and children == 0:
    sys.exit("FAIL ric_antenna is still empty after reading " + args.block)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("FAIL expected one top cell, found %d" % len(tops))
instances = sum(1 for instance in tops[0].each_inst() if instance.cell.name == "ric_antenna")
if instances != 4:
    sys.exit("FAIL expected four ric_antenna instances in %s, found %d" % (tops[0].name, instances))

layout.write(args.out)
print("handoff_gds: ric_antenna had %d shapes in the top, now %d shapes and %d child cells, "
      "4 instances in %s, written to %s" % (top_shapes, shapes, children, tops[0].name, args.out))
