#!/usr/bin/env python3
# =============================================================================
# handoff_empty_copy.py  Bad input for gds_check.py: the copy left unmerged
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: handoff_empty_copy.py IN.gds OUT.gds")
layout = db.Layout()
layout.read(sys.argv[1])
copy = layout.cell("skc_part")
if copy is None:
    sys.exit("handoff_empty_copy: no skc_part cell in the layout")
# children used only by the copy go with it, so no stray top cell appears
copy.prune_subcells()
copy.clear_shapes()
print("handoff_empty_copy: skc_part emptied")
layout.write(sys.argv[2])
