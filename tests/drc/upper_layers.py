# Copy of a GDS with only the upper metal layers
#
# Keeps every datatype of Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2,
# with the hierarchy, and drops every other layer.
import os
import sys

import klayout.db as db

# GDS layer numbers of the SG13G2 layer table
KEPT = {67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

source = os.environ.get("CUT_GDS", "")
target = os.environ.get("CUT_OUT", "")
cell_name = os.environ.get("CUT_CELL", "")
if not os.path.isfile(source) or not target or not cell_name:
    print("upper_layers: set CUT_GDS to a GDS file, CUT_OUT to the copy and CUT_CELL to the top cell")
    sys.exit(2)

# Read the layout and find its top cell
print(f"upper_layers: reading {source}")
layout = db.Layout()
layout.read(source)
top = layout.cell(cell_name)
if top is None:
    print(f"upper_layers: {source} has no cell {cell_name}")
    sys.exit(1)

# Drop every other layer
kept = []
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer in KEPT:
        kept.append(f"{KEPT[info.layer]} {info.layer}/{info.datatype}")
    else:
        layout.delete_layer(index)
for name in sorted(kept):
    print(f"upper_layers: kept {name}")
if not any(name.startswith("TopMetal1 ") for name in kept):
    print("upper_layers: no TopMetal1 in the layout, so nothing to check")
    sys.exit(1)

# Write the copy with the top cell and everything below it
layout.write(target)
print(f"upper_layers: wrote {target}")
