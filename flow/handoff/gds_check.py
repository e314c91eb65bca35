#!/usr/bin/env python3
# =============================================================================
# gds_check.py  Top cell and merged layouts of a hand-off GDS
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_check.py LAYOUT.gds TOP")
path, top_name = sys.argv[1:]

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"HANDOFF_GDS FAIL: {path}: top cells {', '.join(tops) or 'none'}, expected {top_name} alone")

# A copy whose layout was not merged stays an empty cell. The kit's SRAMs
# have an abstract and no layout, so their cells are empty in every level.
ABSTRACT_ONLY = {"fakeram_256x64", "fakeram7_256x32"}

top = layout.cell(top_name)
placed = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in placed if cell.bbox().empty() and cell.name not in ABSTRACT_ONLY)
if empty:
    sys.exit(f"HANDOFF_GDS FAIL: {path}: {len(empty)} empty cells placed in {top_name}: {' '.join(empty)}")

print(f"handoff: {path}: top {top_name}, {len(placed)} cells below it, none empty but the SRAM abstracts")
