#!/usr/bin/env python3
# =============================================================================
# outline.py  Partition utilization and aspect from the database
# =============================================================================

import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

# 54% on the routed copy within a point. The aspect may fall below 3:2 where
# the tag stacks set the core height and the width follows the utilization.
UTILIZATION = (53.0, 55.0)
ASPECT = (1.35, 1.65)
LIMITS = Path(__file__).resolve().parents[2] / "signoff" / "skc_part.limits.toml"


def fail(message):
    print(f"OUTLINE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: outline.py DATABASE")
try:
    block = kit.load_block(sys.argv[1], odb)
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
dbu = block.getDbUnitsPerMicron()

# outline
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / dbu
height = die.dy() / dbu
aspect = max(width, height) / min(width, height)

# cells, taps and macros over the core
used = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
        continue
    if not inst.isPlaced():
        unplaced += 1
    used += master.getWidth() * master.getHeight() / dbu / dbu
utilization = 100.0 * used / (core.dx() * core.dy() / dbu / dbu)

print(f"OUTLINE {block.getName()}: die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, "
      f"utilization {utilization:.1f}% ({used:.0f} of {core.dx() * core.dy() / dbu / dbu:.0f} um2)")
goal = re.search(r'figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([\d.]+)', LIMITS.read_text())
if not goal:
    fail(f"no die_area_um2 goal in {LIMITS}")
die_limit = float(goal[1])

problems = []
if width * height > die_limit:
    problems.append(f"die {width * height:.1f} um2 over the {die_limit:.0f} um2 goal")
if unplaced:
    problems.append(f"{unplaced} instances not placed")
if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
    problems.append(f"utilization {utilization:.1f}% outside {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")
if not ASPECT[0] <= aspect <= ASPECT[1]:
    problems.append(f"aspect {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")
if problems:
    fail("; ".join(problems))
print(f"OUTLINE PASS: utilization {utilization:.1f}% within {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%, "
      f"aspect {aspect:.3f} within {ASPECT[0]} to {ASPECT[1]}, die {width * height:.1f} um2 within {die_limit:.0f} um2")
