#!/usr/bin/env python3
# =============================================================================
# spares.py  Spare-group area and reach from every flop
# =============================================================================

# A spare group is every instance named spare_<number>_<kind>, as the flow
# names them. Reach is the Manhattan distance from a flop's centre to the
# centre of the nearest group. Where a regs unit is present (the top), every
# spare flop must sit on a free clock leaf, because the top's gated nets are
# local to one unit and a spare on one stretches it, and one of them must be
# within reach of regs' ungated registers.

import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

SHARE_MIN = 2.0
REACH_UM = 30.0
SPARE = re.compile(r"^spare_(\d+)_")


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: spares.py DATABASE")
try:
    block = kit.load_block(sys.argv[1], odb)
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# standard cells, spares and flops
cell_area = 0.0
spare_area = 0.0
groups = defaultdict(list)
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or kit.PHYSICAL.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    found = SPARE.match(inst.getName())
    if found:
        spare_area += area
        groups[found[1]].append(inst)
    elif kit.FLOP.match(master.getName()):
        flops.append(inst)

share = 100.0 * spare_area / cell_area if cell_area else 0.0
print(f"SPARES {block.getName()}: {len(groups)} groups, {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells "
      f"({share:.2f}%), {len(flops)} flops")
if not groups:
    fail(f"no spare group (no instance named spare_<number>_*) in {block.getName()}")

# reach
centres = []
for members in groups.values():
    points = [centre(inst) for inst in members]
    centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
far = []
worst = 0.0
for inst in flops:
    x, y = centre(inst)
    distance = min(abs(x - gx) + abs(y - gy) for gx, gy in centres)
    worst = max(worst, distance)
    if distance > REACH_UM:
        far.append((distance, inst.getName()))
print(f"SPARES farthest flop {worst:.1f} um from a group, {len(far)} beyond {REACH_UM:.0f} um")
for distance, name in sorted(far, reverse=True)[:5]:
    print(f"SPARES   {name} {distance:.1f} um")

# Spare flops on a free leaf beside regs, whose CTRL and STATUS run ungated
def ungated(inst):
    """True when the flop's clock reaches a port through buffers and inverters only."""
    term = inst.findITerm("CLK")
    for _ in range(64):
        net = term.getNet() if term else None
        if net is None:
            return False
        if net.getBTerms():
            return True
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return False
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            return False
        term = driver.findITerm("A")
    return False


regs = [inst for inst in flops if inst.getName().startswith("u_regs/")]
free_regs = [inst for inst in regs if ungated(inst)]
spare_flops = [inst for members in groups.values() for inst in members if kit.FLOP.match(inst.getMaster().getName())]
gated_spares = [inst for inst in spare_flops if not ungated(inst)]
free_spares = []
if free_regs:
    points = [centre(inst) for inst in free_regs]
    regs_x = sum(x for x, _ in points) / len(points)
    regs_y = sum(y for _, y in points) / len(points)
    for members in groups.values():
        for inst in members:
            if kit.FLOP.match(inst.getMaster().getName()) and ungated(inst):
                x, y = centre(inst)
                if abs(x - regs_x) + abs(y - regs_y) <= REACH_UM:
                    free_spares.append(inst)
if regs:
    print(f"SPARES {len(spare_flops) - len(gated_spares)} of {len(spare_flops)} spare flops on a free clock leaf")
    for inst in gated_spares[:5]:
        print(f"SPARES   {inst.getName()} on gated net {inst.findITerm('CLK').getNet().getName()}")
    print(f"SPARES {len(free_spares)} spare flops on a free clock leaf within {REACH_UM:.0f} um of regs "
          f"({len(free_regs)} free regs flops)")

problems = []
if regs and not free_regs:
    problems.append("no regs flop on a free clock leaf")
elif regs and not free_spares:
    problems.append(f"no spare flop on a free clock leaf within {REACH_UM:.0f} um of regs")
if regs and gated_spares:
    problems.append(f"{len(gated_spares)} spare flops on a gated clock")
if share < SHARE_MIN:
    problems.append(f"spares are {share:.2f}% of the standard-cell area, below {SHARE_MIN:.0f}%")
if far:
    problems.append(f"{len(far)} flops farther than {REACH_UM:.0f} um from a spare group (worst {worst:.1f} um)")
if not flops:
    problems.append("no flop found")
if problems:
    fail("; ".join(problems))
print(f"SPARES PASS: {share:.2f}% of the standard-cell area, every flop within {worst:.1f} um of a group")
