#!/usr/bin/env python3
# =============================================================================
# channels.py  Channel widths between the placed partition copies
# =============================================================================

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

LIMIT_UM = 12.0
BLOCK_MASTER = "skc_part"
COPIES = 8


def fail(message):
    print(f"CHANNELS FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: channels.py DATABASE")
try:
    block = kit.load_block(sys.argv[1], odb)
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
dbu = block.getDbUnitsPerMicron()

# copies by place
copies = []
for inst in block.getInsts():
    if inst.getMaster().getName() == BLOCK_MASTER:
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        copies.append((inst.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
if len(copies) != COPIES:
    fail(f"{len(copies)} instances of {BLOCK_MASTER}, expected {COPIES}")

# two rows, split at the middle of the copies' vertical extent
middle = (min(copy[2] for copy in copies) + max(copy[4] for copy in copies)) / 2
south = sorted((copy for copy in copies if (copy[2] + copy[4]) / 2 < middle), key=lambda copy: copy[1])
north = sorted((copy for copy in copies if (copy[2] + copy[4]) / 2 >= middle), key=lambda copy: copy[1])
if len(south) != COPIES // 2 or len(north) != COPIES // 2:
    fail(f"rows of {len(north)} and {len(south)} copies, expected two rows of {COPIES // 2}")

# gaps between neighbours in each row, between the rows and to the die edges
die = block.getDieArea()
channels = []
for row_name, row in (("north", north), ("south", south)):
    for left, right in zip(row, row[1:]):
        channels.append((f"{left[0]} to {right[0]}", right[1] - left[3]))
spine = min(n[2] for n in north) - max(s[4] for s in south)
channels.append(("spine between the rows", spine))
channels.append(("north strip", die.yMax() / dbu - max(n[4] for n in north)))
channels.append(("south strip", min(s[2] for s in south) - die.yMin() / dbu))

for name, width in channels:
    print(f"CHANNELS {name:<28} {width:8.3f} um")
wide = [f"{name} {width:.3f} um" for name, width in channels if width > LIMIT_UM]
overlap = [f"{name} {width:.3f} um" for name, width in channels if width < 0]
if overlap:
    fail(f"copies overlap: {', '.join(overlap)}")
if wide:
    fail(f"wider than {LIMIT_UM} um: {', '.join(wide)}")
print(f"CHANNELS PASS: widest {max(width for _, width in channels):.3f} um, limit {LIMIT_UM} um")
