#!/usr/bin/env python3
# =============================================================================
# threshold.py  SLVT share of cells and leakage at SS by flavour
# =============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

SLVT_LIMIT = 28.0
COPIES = 8


def fail(message):
    print(f"THRESHOLD FAIL: {message}")
    sys.exit(1)


def census(path):
    """Logic cells of one level by master, taps, fill and blocks aside."""
    try:
        block = kit.load_block(path, odb)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    masters = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or kit.PHYSICAL.match(master.getName()):
            continue
        masters[master.getName()] += 1
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("--part")
parser.add_argument("--top")
args = parser.parse_args()
if not args.part and not args.top:
    fail("give --part, --top or both")

levels = {}
for name, path in (("skc_part", args.part), ("skc_top", args.top)):
    if path:
        if not Path(path).is_file():
            fail(f"database {path} is missing")
        levels[name] = census(path)
if len(levels) == 2:
    overall = Counter(levels["skc_top"])
    for master, count in levels["skc_part"].items():
        overall[master] += COPIES * count
    levels["overall"] = overall

# leakage of every used cell at SS
libraries = kit.cell_libraries("SS")
if kit.missing(libraries):
    fail(f"kit Liberty missing: {kit.missing(libraries)[0]}")
used = set().union(*(set(masters) for masters in levels.values()))
leakage = kit.leakage_table(libraries, used)
unknown = sorted(master for master in used if master not in leakage)
if unknown:
    fail(f"no SS leakage for {', '.join(unknown[:5])}")

# share and leakage by flavour
problems = []
print(f"THRESHOLD {'level':<10} {'flavour':<6} {'cells':>8} {'share':>7} {'leakage uW':>11}")
for level, masters in levels.items():
    cells = Counter()
    power = Counter()
    for master, count in masters.items():
        flavour = kit.flavour_of(master) or "other"
        cells[flavour] += count
        power[flavour] += count * leakage[master]
    total = sum(cells.values())
    for flavour in ("R", "L", "SL", "other"):
        if cells[flavour]:
            print(f"THRESHOLD {level:<10} {kit.FLAVOURS.get(flavour, flavour):<6} {cells[flavour]:>8} "
                  f"{100.0 * cells[flavour] / total:>6.1f}% {power[flavour] * 1e6:>11.2f}")
    share = 100.0 * cells["SL"] / total if total else 0.0
    print(f"THRESHOLD {level:<10} {'all':<6} {total:>8} {'':>7} {sum(power.values()) * 1e6:>11.2f}")
    if total == 0:
        problems.append(f"{level} has no cells")
    elif share > SLVT_LIMIT:
        problems.append(f"{level} SLVT {share:.1f}% of cells")

if problems:
    fail(f"{'; '.join(problems)}, limit {SLVT_LIMIT:.0f}%")
shares = ", ".join(f"{level} {100.0 * sum(c for m, c in masters.items() if kit.flavour_of(m) == 'SL') / sum(masters.values()):.1f}%"
                   for level, masters in levels.items())
print(f"THRESHOLD PASS: SLVT {shares}, limit {SLVT_LIMIT:.0f}%")
