#!/usr/bin/env python3
# =============================================================================
# floorplan.py  Partition outline, macro slots and pin groups
# =============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets and kit grid
# -----------------------------------------------------------------------------
UTILIZATION = 0.54
ASPECT = 1.5
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT

# Scan swaps every DFFHQNx1 for an SDFHx1. Repair, the clock tree and the hold
# buffers are allowed 4% more cell area. The routed copy P8 grew by 3.8% from
# the scan netlist to routing, spares apart (3,037.0 um2 of cells against
# 2,868.7 um2 and its 2% of spares); the 15% taken before it, the middle of
# what blocks of this kit and size grow by, left P8 3.8 points under 54%.
DFF_AREA = 1.08 * 0.27
SCAN_DFF_AREA = 1.35 * 0.27
REPAIR_GROWTH = 0.04

# Spare groups, and taps every 25 um in a checkerboard, so one every 50 um
# along each row, plus two end caps (P8: 1,595 taps in 350 rows of 139 um).
SPARE_SHARE = 0.02
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0

# Keep-outs around the SRAMs, where rows are cut. They are kept narrow so that
# the five or so hold buffers of each SRAM input fit right beside its pins.
# Under the tag stacks the spine edge keeps at least 24 rows for the clock
# gates and the registers of the broadcast and test pins.
HALO_X = 1.08
HALO_Y = 0.54
SOUTH_BAND_MIN = 6.48

# The stacked tag SRAMs stand apart by a gap of eight rows, on the M4 track
# grid as well as the row grid. Abutted, a pin wire of the upper SRAM's lowest
# pins came within M4 spacing of the lower one's outline (two router markers
# in the first routed copy).
TAG_GAP = 2.16

TAG_MASTER = "fakeram_256x64"
KEY_MASTER = "fakeram7_256x32"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def lef_size(lef, master):
    text = Path(lef).read_text()
    found = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {master} in {lef}")
    return float(found[1]), float(found[2])


def synth_area(stat):
    """Standard-cell area and flop area of the synthesized netlist."""
    cells, flops = 0.0, 0.0
    rows = re.findall(r"^\s+(\d+)\s+([\d.Ee+]+)\s+(\S+)\s*$", Path(stat).read_text(), re.M)
    if not rows:
        sys.exit(f"floorplan: no cell table in {stat}")
    for count, area, name in rows:
        if "_ASAP7_" not in name:
            continue
        cells += float(area)
        if name.startswith("DFFHQN"):
            flops += int(count)
    return cells, flops


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
def core_rows(height):
    """Rows for a core at least this high whose top lies on the M4 track grid,
    so that SRAM pins flush with the top fall on tracks (8k + 6 rows from this
    origin)."""
    rows = math.ceil(height / ROW_HEIGHT - 1e-9)
    while abs(((MARGIN_Y + rows * ROW_HEIGHT) / M4_PITCH) % 1) > 1e-6 and \
            abs(((MARGIN_Y + rows * ROW_HEIGHT) / M4_PITCH) % 1 - 1) > 1e-6:
        rows += 1
    return rows


def outline(logic_area, macro_area, tag_height):
    """Core of the target utilization at about 3:2, or, where the tag stacks
    set a taller core than 3:2 gives, of that height and the width that the
    target utilization then leaves, so that the aspect falls below 3:2."""
    stack = 2 * tag_height + TAG_GAP + SOUTH_BAND_MIN
    area = (logic_area + macro_area) / UTILIZATION
    for _ in range(20):
        rows = core_rows(max(math.sqrt(area / ASPECT), stack))
        height = rows * ROW_HEIGHT
        width = area / height
        taps = rows * (width / (2 * TAP_DISTANCE) + 2) * TAP_AREA
        area = (logic_area + macro_area + taps) / UTILIZATION

    sites = math.ceil(width / SITE_WIDTH / 2) * 2
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + sites * SITE_WIDTH, 4), round(MARGIN_Y + rows * ROW_HEIGHT, 4))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))
    return die, core


# -----------------------------------------------------------------------------
# Macro slots
# -----------------------------------------------------------------------------
def macro_slots(core, tag, key):
    x0, y0, x1, y1 = core
    tag_w, tag_h = tag
    key_w, key_h = key

    # Key SRAMs back to back on the centre line, level with the middle of the
    # tag stacks, so that each bank's compare logic sits between its three.
    middle = snap((x0 + x1) / 2, SITE_WIDTH * 8)
    key_y = snap(y1 - tag_h - TAG_GAP / 2 - key_h / 2, M4_PITCH)
    return [
        {"slot": "bank0_tag_upper", "master": TAG_MASTER, "bank": 0, "orient": "MY", "x": x0, "y": round(y1 - tag_h, 4)},
        {"slot": "bank0_tag_lower", "master": TAG_MASTER, "bank": 0, "orient": "MY", "x": x0, "y": round(y1 - 2 * tag_h - TAG_GAP, 4)},
        {"slot": "bank1_tag_upper", "master": TAG_MASTER, "bank": 1, "orient": "R0", "x": x1 - tag_w, "y": round(y1 - tag_h, 4)},
        {"slot": "bank1_tag_lower", "master": TAG_MASTER, "bank": 1, "orient": "R0", "x": x1 - tag_w, "y": round(y1 - 2 * tag_h - TAG_GAP, 4)},
        {"slot": "bank0_key", "master": KEY_MASTER, "bank": 0, "orient": "R0", "x": middle - key_w, "y": key_y},
        {"slot": "bank1_key", "master": KEY_MASTER, "bank": 1, "orient": "MY", "x": middle, "y": key_y},
    ]


# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------
LOOKUP = ["{p}_req_valid", "{p}_req[*]", "{p}_req_ready", "{p}_rsp_valid", "{p}_rsp[*]"]
NORTH = [
    ("lk0", [name.format(p="lk0") for name in LOOKUP], 61),
    ("miss", ["miss_valid", "miss_ready", "miss[*]"], 49),
    ("fill", ["fill_valid", "fill_ready", "fill[*]"], 48),
    ("lk1", [name.format(p="lk1") for name in LOOKUP], 61),
]
SOUTH_WEST = [
    ("test", ["scan_in[*]", "scan_en", "test_mode", "scan_out[*]"], 14),
    ("reset", ["rst_n"], 1),
]
SOUTH_EAST = [
    ("broadcast", ["kcb_valid", "kcb_commit", "kcb_data[*]"], 48),
    ("acknowledge", ["kack", "kack_perr"], 2),
]


def spread(groups, start, end):
    """Split [start, end] between groups in proportion to their pin counts."""
    total = sum(count for _, _, count in groups)
    placed, x = [], start
    for name, patterns, count in groups:
        width = (end - start) * count / total
        placed.append({"group": name, "ports": patterns, "from": round(x, 3), "to": round(x + width, 3)})
        x += width
    return placed


def pin_groups(die, core, tag_w):
    inner_west = core[0] + tag_w + HALO_X
    inner_east = core[2] - tag_w - HALO_X
    middle = (die[0] + die[2]) / 2
    north = spread(NORTH, inner_west, inner_east)
    south = spread(SOUTH_WEST, inner_west, middle - 2.0)
    south.append({"group": "clock", "ports": ["clk"], "from": middle, "to": middle})
    south += spread(SOUTH_EAST, middle + 2.0, inner_east)
    for group in north:
        group["edge"] = "north"
    for group in south:
        group["edge"] = "south"
    return north + south


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write_tcl(path, plan):
    lines = [f"set floorplan_die  {tcl_list(plan['die'])}",
             f"set floorplan_core {tcl_list(plan['core'])}",
             f"set floorplan_pin_layer {plan['pin_layer']}",
             "set floorplan_macros {"]
    for slot in plan["macros"]:
        lines.append(f"  {{{slot['slot']} {slot['master']} {slot['bank']} {slot['orient']} {slot['x']:.3f} {slot['y']:.3f}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for group in plan["pins"]:
        lines.append(f"  {{{group['edge']} {group['from']:.3f} {group['to']:.3f} {tcl_list(group['ports'])}}}")
    lines.append("}")
    lines.append(f"set floorplan_clock_gates {tcl_list(plan['clock_gates'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    tag = lef_size(lef / f"{TAG_MASTER}.lef", TAG_MASTER)
    key = lef_size(lef / f"{KEY_MASTER}.lef", KEY_MASTER)
    cells, flops = synth_area(args.stat)

    logic = (cells + flops * (SCAN_DFF_AREA - DFF_AREA)) * (1 + REPAIR_GROWTH)
    logic *= 1 + SPARE_SHARE
    macros = 4 * tag[0] * tag[1] + 2 * key[0] * key[1]
    die, core = outline(logic, macros, tag[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    plan = {
        "die": die,
        "core": core,
        "synth_cell_area": round(cells, 1),
        "synth_flops": flops,
        "expected_logic_area": round(logic, 1),
        "macro_area": round(macros, 1),
        "expected_utilization": round((logic + macros) / core_area, 3),
        "target_utilization": UTILIZATION,
        "target_aspect": ASPECT,
        "halo": [HALO_X, HALO_Y],
        "tag_gap": TAG_GAP,
        "pin_layer": "M5",
        "macros": macro_slots(core, tag, key),
        "pins": pin_groups(die, core, tag[0]),
        "clock_gates": [round((die[0] + die[2]) / 2, 3), round(core[1] + 2 * ROW_HEIGHT, 3)],
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(map(str, die))}\n"
        f"export CORE_AREA = {' '.join(map(str, core))}\n"
        f"export MACRO_ROWS_HALO_X = {HALO_X}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO_Y}\n")
    write_tcl(out / "floorplan.tcl", plan)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"expected utilization {plan['expected_utilization']:.1%}")


if __name__ == "__main__":
    main()
