#!/usr/bin/env python3
# =============================================================================
# xor_moved_cell.py  Bad input for xor_base.py: one cell moved a site
# =============================================================================

import sys

import klayout.db as db

SITE_UM = 0.054

if len(sys.argv) != 3:
    sys.exit("usage: xor_moved_cell.py IN.gds OUT.gds")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# first placement of a standard cell, moved east by one site
for instance in top.each_inst():
    if "_ASAP7_75t_" in instance.cell.name:
        moved = instance.trans
        instance.trans = db.Trans(moved.rot, moved.is_mirror(), moved.disp.x + round(SITE_UM / layout.dbu), moved.disp.y)
        print(f"xor_moved_cell: {instance.cell.name} moved by {SITE_UM} um")
        break
else:
    sys.exit("xor_moved_cell: no standard cell in the top cell")
layout.write(sys.argv[2])
