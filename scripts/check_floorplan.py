#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed partition against its floorplan and scan targets
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The specification's 54% utilization of cells, taps and macros over the core,
# within 1.5 points: placement lacks the tree and hold buffers that routing
# adds (about 1% of the core). About 3:2, unless the core is no taller than
# the stacked tag SRAMs, their gap and the band under them allow, in which
# case the width follows from the utilization and the aspect falls below 3:2.
UTILIZATION = 0.54
UTILIZATION_ROOM = 0.015
ASPECT = 1.5
ASPECT_ROOM = 0.05
TAG_GAP = 2.16
SOUTH_BAND_MIN = 6.48
ROW_HEIGHT = 0.27
LIMITS = ROOT / "signoff" / "skc_part.limits.toml"
CHAINS = 4
SPARE_REACH_UM = 30.0
SPARE_SHARE = 0.02
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
FLUSH_UM = 0.001

CORE_EDGE = re.compile(r"^(lk[01]_|miss|fill)")
SPINE_EDGE = re.compile(r"^(clk|rst_n|kcb_|kack|scan_|test_mode)")
TAG_MASTER = "fakeram_256x64"
KEY_MASTER = "fakeram7_256x32"
FLIPPED = {"N": "S", "FN": "FS", "S": "N", "FS": "FN"}


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def dump_odb(odb, folder):
    """Write the database as DEF through OpenROAD, which must succeed."""
    path = Path(folder) / "placed.def"
    script = Path(folder) / "dump.tcl"
    script.write_text(f"read_db {odb}\nwrite_def {path}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        sys.exit(f"check_floorplan: openroad could not dump {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path


def read_lefs(paths):
    """{master: (width, height, class)} from LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = found[2]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            if size:
                masters[found[1]] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return masters


def sections(text):
    return {found[1]: found[2] for found in re.finditer(r"^(\w+) \d+ ;(.*?)^END \1", text, re.S | re.M)}


def read_def(path):
    text = Path(path).read_text()
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in found.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    components = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts.get("COMPONENTS", ""), re.S | re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", found[3])
        components[found[1]] = {
            "master": found[2],
            "status": placed[1] if placed else "UNPLACED",
            "x": float(placed[2]) / units if placed else None,
            "y": float(placed[3]) / units if placed else None,
            "orient": placed[4] if placed else None,
        }

    pins = {}
    for found in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts.get("PINS", ""), re.S | re.M):
        layer = re.search(r"\+ LAYER (\S+)", found[3])
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", found[3])
        pins[found[1]] = {
            "net": found[2],
            "layer": layer[1] if layer else None,
            "x": float(placed[1]) / units if placed else None,
            "y": float(placed[2]) / units if placed else None,
        }

    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);", parts.get("NETS", ""), re.S | re.M):
        nets[found[1]] = re.findall(r"\( (\S+) (\S+) \)", found[2].split("+")[0])

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", parts.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


def config_value(config, name):
    found = re.search(rf"^export {name}\s*=\s*(\S+)", Path(config).read_text(), re.M)
    return found[1] if found else None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def judge(self, name, passed, detail):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def size(design, masters, name):
    component = design["components"][name]
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return width, height


def box(design, masters, name):
    component = design["components"][name]
    width, height = size(design, masters, name)
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def die_goal():
    """The die_area_um2 goal of the copy's locked limits."""
    text = LIMITS.read_text()
    found = re.search(r'figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([\d.]+)', text)
    if not found:
        sys.exit(f"check_floorplan: no die_area_um2 goal in {LIMITS}")
    return float(found[1])


def check_outline(report, design, masters, settings):
    die = design["die"]
    core = settings["core"]
    rows = design["rows"]
    if rows:
        span = [min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows) + 0.27]
        report.judge("core", all(abs(a - b) < 0.01 for a, b in zip(span, core)),
                     f"rows span {span}, settings give {core}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    stack = 2 * masters[TAG_MASTER][1] + TAG_GAP + SOUTH_BAND_MIN
    # the shortest core of whole rows on the M4 grid that holds the stack
    stack_core = stack + 8 * ROW_HEIGHT
    set_by_stack = core[3] - core[1] <= stack_core
    if set_by_stack:
        report.judge("aspect", ASPECT - 0.2 <= aspect <= ASPECT + ASPECT_ROOM,
                     f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}; the core height "
                     f"{core[3] - core[1]:.2f} um is set by the tag stacks ({stack:.2f} um), so the width "
                     f"follows the utilization")
    else:
        report.judge("aspect", abs(aspect - ASPECT) <= ASPECT_ROOM,
                     f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f} against {ASPECT}")
    goal = die_goal()
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.judge("die area", die_area <= goal, f"{die_area:.1f} um2 against at most {goal:.0f} um2")

    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.judge("masters", False, f"{name} is a {component['master']}, which no LEF gives")
            return
        if master[2] != "CORE SPACER":
            used += master[0] * master[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    report.judge("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_ROOM,
                 f"{utilization:.1%} of {core_area:.0f} um2 against {UTILIZATION:.0%}")


def check_macros(report, design, masters, settings):
    core = settings["core"]
    macros = sorted((name for name, component in design["components"].items()
                     if masters[component["master"]][2].startswith("BLOCK")), key=natural)
    tags = [name for name in macros if design["components"][name]["master"] == TAG_MASTER]
    keys = [name for name in macros if design["components"][name]["master"] == KEY_MASTER]
    report.judge("macro count", len(tags) == 4 and len(keys) == 2, f"{len(tags)} tag and {len(keys)} key SRAMs")
    if len(tags) != 4 or len(keys) != 2:
        return

    # Pins lie on the LEF's west edge, so N faces west and FN faces east.
    wanted = {tags[0]: "FN", tags[1]: "FN", tags[2]: "N", tags[3]: "N", keys[0]: "N", keys[1]: "FN"}
    for name, orient in wanted.items():
        found = design["components"][name]["orient"]
        report.judge("macro orientation", found == orient, f"{name} is {found}, wanted {orient}")

    edges = {name: box(design, masters, name) for name in macros}
    for bank, names in ((0, tags[:2]), (1, tags[2:])):
        side = 0 if bank == 0 else 2
        flush = all(abs(edges[name][side] - core[side]) < FLUSH_UM for name in names)
        report.judge("tag SRAMs flush", flush, f"bank {bank} against the {'west' if bank == 0 else 'east'} core edge")
        upper, lower = sorted(names, key=lambda name: -edges[name][1])
        gap = edges[upper][1] - edges[lower][3]
        stacked = abs(edges[upper][3] - core[3]) < FLUSH_UM and abs(gap - settings["tag_gap"]) < FLUSH_UM
        report.judge("tag SRAMs stacked", stacked,
                     f"bank {bank} stacked down from the north core edge, {gap:.3f} um apart "
                     f"(wanted {settings['tag_gap']} um)")

    west, east = sorted(keys, key=lambda name: edges[name][0])
    back_to_back = abs(edges[west][2] - edges[east][0]) < FLUSH_UM and abs(edges[west][1] - edges[east][1]) < FLUSH_UM
    report.judge("key SRAMs back to back", back_to_back and west == keys[0],
                 f"{west} from {edges[west][0]:.3f} to {edges[west][2]:.3f}, {east} from {edges[east][0]:.3f}")

    # Keep-outs. The rows are cut around every SRAM, which holds cells out once
    # they are legalized; before that only the rows can be judged.
    halo_x, halo_y = settings["halo"]
    near = []
    for row in design["rows"]:
        for macro in macros:
            x0, y0, x1, y1 = edges[macro]
            if row[0] < x1 + halo_x - FLUSH_UM and row[2] > x0 - halo_x + FLUSH_UM and \
                    row[1] < y1 + halo_y - FLUSH_UM and row[1] + 0.27 > y0 - halo_y + FLUSH_UM:
                near.append(f"row at {row[0]:.3f} {row[1]:.3f} by {macro}")
    report.judge("macro keep-outs (rows)", not near,
                 f"{len(near)} rows within {halo_x} x {halo_y} um of an SRAM {near[:3]}")

    row_heights = {round(row[1], 3) for row in design["rows"]}
    cells = [name for name, component in design["components"].items()
             if masters[component["master"]][2] == "CORE" and component["x"] is not None]
    if not all(round(design["components"][name]["y"], 3) in row_heights for name in cells):
        print("check_floorplan: note: cells are not on rows yet, so keep-outs are judged by rows alone")
        return
    intruders = []
    for name in cells:
        cell = box(design, masters, name)
        for macro in macros:
            x0, y0, x1, y1 = edges[macro]
            if cell[0] < x1 + halo_x - FLUSH_UM and cell[2] > x0 - halo_x + FLUSH_UM and \
                    cell[1] < y1 + halo_y - FLUSH_UM and cell[3] > y0 - halo_y + FLUSH_UM:
                intruders.append(f"{name} by {macro}")
    report.judge("macro keep-outs (cells)", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of an SRAM {intruders[:3]}")


def check_pins(report, design):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if CORE_EDGE.match(name):
            edge = "north"
        elif SPINE_EDGE.match(name):
            edge = "south"
        else:
            wrong.append(f"{name} belongs to no edge")
            continue
        y = die[3] if edge == "north" else die[1]
        if pin["y"] is None or abs(pin["y"] - y) > 0.5:
            wrong.append(f"{name} off the {edge} edge")
    report.judge("pin sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced {wrong[:3]}")


def check_layers(report, design, config):
    top = config_value(config, "MAX_ROUTING_LAYER")
    bottom = config_value(config, "MIN_ROUTING_LAYER")
    report.judge("routing layers", top == LAYERS[-1] and bottom in LAYERS,
                 f"the flow routes {bottom} to {top}, the limit is M1 to M6")
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["supply_layers"]
    report.judge("pin and grid layers", used <= set(LAYERS), f"{sorted(used)}")


def check_chains(report, design):
    """Follow each scan_in through SI to QN, past buffers and inverters, to a scan_out."""
    drives = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            drives.setdefault((inst, pin), net)
    loads = {}
    for net, ends in design["nets"].items():
        loads[net] = [(inst, pin) for inst, pin in ends if inst != "PIN"]
    ports_on = {}
    for name, pin in design["pins"].items():
        ports_on.setdefault(pin["net"], []).append(name)

    masters = {name: component["master"] for name, component in design["components"].items()}
    stitched = any(drives.get((inst, "SI")) != drives.get((inst, "QN"))
                   for inst, master in masters.items() if master.startswith("SDFH"))
    if not stitched:
        report.judge("scan chains", True, "not stitched yet, so not counted")
        return

    complete, lengths = 0, []
    for index in range(CHAINS):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        length, seen = 0, set()
        while net and net not in seen:
            seen.add(net)
            if f"scan_out[{index}]" in ports_on.get(net, []):
                complete += 1
                lengths.append(length)
                break
            step = None
            for inst, pin in loads.get(net, []):
                master = masters.get(inst, "")
                if pin == "SI" and master.startswith("SDFH"):
                    step, length = drives.get((inst, "QN")), length + 1
                elif re.match(r"(BUF|INV|HB)", master):
                    step = drives.get((inst, "Y"))
                if step:
                    break
            net = step
    report.judge("scan chains", complete == CHAINS, f"{complete} of {CHAINS} complete, lengths {lengths}")


def check_spares(report, design, masters):
    spares = {name: component for name, component in design["components"].items() if name.startswith("spare_")}
    if not spares:
        report.judge("spare groups", False, "no spare cells")
        return
    centres = [(component["x"], component["y"]) for component in spares.values() if component["x"] is not None]
    farthest = 0.0
    for name, component in design["components"].items():
        if name in spares or not component["master"].startswith("SDFH") or component["x"] is None:
            continue
        nearest = min(abs(component["x"] - x) + abs(component["y"] - y) for x, y in centres)
        farthest = max(farthest, nearest)
    report.judge("spare reach", farthest <= SPARE_REACH_UM,
                 f"every flop within {farthest:.1f} um (Manhattan) of a spare cell, limit {SPARE_REACH_UM}")
    area = sum(masters[component["master"]][0] * masters[component["master"]][1] for component in spares.values())
    cells = sum(masters[component["master"]][0] * masters[component["master"]][1]
                for component in design["components"].values() if masters[component["master"]][2] == "CORE")
    report.judge("spare share", area >= SPARE_SHARE * cells * 0.98,
                 f"{area:.1f} um2 of spares, {area / cells:.2%} of {cells:.0f} um2 of cells")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def find_settings(start):
    for folder in Path(start).resolve().parents:
        candidate = folder / "floorplan" / "floorplan.json"
        if candidate.exists():
            return candidate
    sys.exit(f"check_floorplan: no floorplan/floorplan.json above {start}; give --settings")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--settings", help="floorplan.json written by the floorplan generator")
    parser.add_argument("--config", default=str(ROOT / "flow" / "skc_part" / "config.mk"))
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan: FLOW_HOME is not set, so the kit's LEFs can't be read")
    lef = Path(flow_home) / "platforms" / "asap7" / "lef"
    masters = read_lefs([lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] +
                        [lef / f"{TAG_MASTER}.lef", lef / f"{KEY_MASTER}.lef"])
    settings = json.loads(Path(args.settings or find_settings(args.odb or args.def_file)).read_text())

    with tempfile.TemporaryDirectory() as folder:
        path = dump_odb(args.odb, folder) if args.odb else args.def_file
        design = read_def(path)
    if not design["components"] or not design["pins"]:
        sys.exit(f"check_floorplan: no components or pins read from {path}")

    report = Report()
    check_outline(report, design, masters, settings)
    check_macros(report, design, masters, settings)
    check_pins(report, design)
    check_layers(report, design, args.config)
    check_chains(report, design)
    check_spares(report, design, masters)
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
