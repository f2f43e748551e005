# ---------------------------------------------------------------------------
# mask_move_cell.py : GDS copy with one cell moved one site
# ---------------------------------------------------------------------------
# Usage: klayout -zz -r eco/mask_move_cell.py -rd source=A.gds -rd target=B.gds
# The first logic cell placed in the top cell is moved 0.46 um in x.

import sys

import klayout.db as db

SITE_WIDTH = 0.46
FILLERS    = ("fill", "tap", "decap")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# First logic cell
chosen = None
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(word in name for word in FILLERS):
        chosen = inst
        break
if chosen is None:
    print("FAIL: no standard cell in the top cell")
    sys.exit(1)

# Move and write
origin = chosen.dcplx_trans.disp
chosen.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
print(f"moved {chosen.cell.name} at {origin.x:.3f} {origin.y:.3f} by {SITE_WIDTH} um in x")
layout.write(target)
