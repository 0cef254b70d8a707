# ============================================================================
# handoff_gds.py   Streamed block with the L outline for integration
# ============================================================================

import os
import re
import sys

import klayout.db as db

# The flow's stream step writes the die box on 235/0 and the placement
# blockages on a layer of their own, which the kit's layer table does not
# name. Both cover the notch, so the die box is replaced by the L and the
# unnamed layers are dropped. Every other shape is kept as streamed.
DIE_LAYER = (235, 0)

source = os.environ["ICOV_GDS"]
target = os.environ["ICOV_HANDOFF_GDS"]
table = os.environ["ICOV_LAYER_TABLE"]
notch_x, notch_y, die_x, die_y = (float(value) for value in os.environ["ICOV_NOTCH"].split())
for path in (source, table):
    if not os.path.isfile(path):
        sys.exit(f"handoff_gds: missing {path}")

with open(table) as lyp:
    named = {tuple(int(part) for part in match) for match in re.findall(r"<source>(\d+)/(\d+)@1</source>", lyp.read())}
if DIE_LAYER not in named:
    sys.exit(f"handoff_gds: {table} has no layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()
if abs(box.right - die_x) > 1e-6 or abs(box.top - die_y) > 1e-6 or box.left != 0 or box.bottom != 0:
    sys.exit(f"handoff_gds: the layout spans {box}, not the die 0 0 {die_x} {die_y}")

# Unnamed layers
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in named:
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"handoff_gds: dropped layer {info.layer}/{info.datatype}, {count} shapes, not in the kit's layer table")
        layout.delete_layer(index)

# Die outline
die = layout.layer(*DIE_LAYER)
top.shapes(die).clear()
points = [(0, 0), (die_x, 0), (die_x, notch_y), (notch_x, notch_y), (notch_x, die_y), (0, die_y)]
top.shapes(die).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

layout.write(target)
print(f"handoff_gds: {target}, the L on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
