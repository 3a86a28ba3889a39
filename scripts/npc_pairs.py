#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

PREFIX = "sky130_fd_sc_hd__"
NPC = (95, 20)
BOUNDARY = (236, 0)
SPACING = 270  # npc.2, dbu


def spacing_errors(region):
    return region.merged().space_check(SPACING, False, kdb.Region.Euclidian).count()


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default=os.environ.get("CELL_GDS"))
args = parser.parse_args()
if not args.gds or not os.path.isfile(args.gds):
    sys.exit(f"npc_pairs: no cell GDS ({args.gds or 'give a path or set CELL_GDS'})")

layout = kdb.Layout()
layout.read(args.gds)
npc_layer = layout.layer(*NPC)
boundary_layer = layout.layer(*BOUNDARY)

# EDGE SHAPES
# Only the shapes within the spacing of each side can meet a neighbour's.
# They are kept with the cell's lower left corner at the origin.
left_shapes = {}
right_shapes = {}
for cell in layout.each_cell():
    if not cell.name.startswith(PREFIX):
        continue
    box = kdb.Region(cell.begin_shapes_rec(boundary_layer)).bbox()
    if box.empty():
        continue
    npc = kdb.Region(cell.begin_shapes_rec(npc_layer)).merged()
    if npc.is_empty():
        continue
    npc.move(-box.left, -box.bottom)
    name = cell.name[len(PREFIX):]
    left = npc & kdb.Region(kdb.Box(-1000, -1000, SPACING, 5000))
    right = npc & kdb.Region(kdb.Box(box.width() - SPACING, -1000, box.width() + 1000, 5000))
    if not left.is_empty():
        left_shapes[name] = left
    if not right.is_empty():
        right_shapes[name] = right.moved(-box.width(), 0)

# ABUTTED PAIRS
# A pair breaks npc.2 when the two edges side by side give more spacing
# errors than each edge alone.
left_errors = {name: spacing_errors(shapes) for name, shapes in left_shapes.items()}
right_errors = {name: spacing_errors(shapes) for name, shapes in right_shapes.items()}
pairs = []
for left_cell, right_edge in right_shapes.items():
    for right_cell, left_edge in left_shapes.items():
        errors = spacing_errors(right_edge + left_edge)
        if errors > right_errors[left_cell] + left_errors[right_cell]:
            pairs.append(f"{left_cell}:{right_cell}")

for pair in sorted(pairs):
    print(pair)
