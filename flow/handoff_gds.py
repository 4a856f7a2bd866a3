# ----------------------------------------------------------------------
# handoff_gds.py : GDS read back against the LEF outline
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db

gds_path, lef_path = sys.argv[1:3]

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mpce"]:
    sys.exit(f"handoff_gds: top cells {tops}, expected mpce alone")
box = layout.top_cell().dbbox()
print(f"handoff_gds: top cell mpce, {layout.cells()} cells, "
      f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

# The outline must be the abstract's SIZE, from the origin.
with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if size is None:
    sys.exit("handoff_gds: no SIZE in the LEF")
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
        or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    sys.exit(f"handoff_gds: GDS box differs from the LEF outline {width} x {height} um")
print(f"handoff_gds: GDS outline equals the LEF outline {width} x {height} um")
