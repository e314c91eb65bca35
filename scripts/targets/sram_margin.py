#!/usr/bin/env python3
# =============================================================================
# sram_margin.py  SRAM timing margin at the slow and fast corners
# =============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import kit  # noqa: E402

CORNERS = ["SS", "FF"]
LEVELS = ["copy", "flat"]
COPIES = 8
SRAMS_PER_COPY = 6
DERATE = 0.05
SESSIONS = 2
TIMEOUT_S = 1800

# -----------------------------------------------------------------------------
# Factors from the kit's cells
# -----------------------------------------------------------------------------
# The SRAM threshold flavour is the kit's bitcell device, and it changes most
# between corners of the four flavours, so it sets both factors. The others
# are printed beside it.
FLAVOUR = "SRAM"
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
FACTOR_CELLS = [
    ("INVBUF", "INVx1", "A", "Y"),
    ("INVBUF", "INVx2", "A", "Y"),
    ("INVBUF", "INVx4", "A", "Y"),
    ("INVBUF", "BUFx2", "A", "Y"),
    ("INVBUF", "BUFx4", "A", "Y"),
    ("INVBUF", "BUFx8", "A", "Y"),
    ("SIMPLE", "NAND2xp5", "A", "Y"),
    ("SIMPLE", "NOR2xp33", "A", "Y"),
    ("SEQ", "DFFHQNx1", "CLK", "QN"),
    ("SEQ", "DFFHQNx2", "CLK", "QN"),
]
# table rows and columns 2 to 4: input slew 10, 20 and 40 ps, and the
# second to fourth load of each cell's own table
POINTS = [1, 2, 3]

# the SRAMs' typical view and sign-off's derate on it
READ_PS = 218.0
CHECK_PS = 50.0
TYPICAL_DERATE = 0.10

FIGURES = [
    ("SS", "r_setup", "setup at the R-stage registers"),
    ("SS", "input_setup", "setup at the SRAM inputs"),
    ("FF", "input_hold", "hold at the SRAM inputs"),
    ("FF", "r_hold", "hold at the R-stage registers"),
]


def fail(message):
    print(f"SRAM_MARGIN FAIL: {message}")
    sys.exit(1)


def group(text, start):
    """Body of the group whose opening brace follows start."""
    begin = text.index("{", start)
    depth = 0
    for index in range(begin, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[begin + 1:index]
    raise ValueError("unbalanced group")


def groups(text, name):
    return [(found[1].strip().strip('"'), group(text, found.start()))
            for found in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text)]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def delay_tables(text, cell, related, output):
    """{cell_rise, cell_fall: (slews, loads, values)} of one arc."""
    found = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text)
    if not found:
        raise ValueError(f"{cell} not in the library")
    for name, pin in groups(group(text, found.start()), "pin"):
        if name != output:
            continue
        for _, timing in groups(pin, "timing"):
            if not re.search(rf"related_pin\s*:\s*\"?{related}\"?\s*;", timing):
                continue
            tables = {}
            for kind in ("cell_rise", "cell_fall"):
                _, body = groups(timing, kind)[0]
                slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body)[1])
                loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body)[1])
                rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S)[1])
                tables[kind] = (slews, loads, [numbers(row) for row in rows])
            return tables
    raise ValueError(f"{cell} has no arc {related} to {output}")


def geometric_mean(values):
    return math.exp(sum(math.log(value) for value in values) / len(values))


def derive_factors(flavour, texts):
    """Late (TT to SS) and early (TT to FF) factors of one flavour with one row per cell."""
    rows = []
    for library, cell, related, output in FACTOR_CELLS:
        stamp, ending = {group_name: (stamp, ending) for group_name, stamp, ending in kit.GROUPS}[library]
        tables = {}
        for corner in ("SS", "TT", "FF"):
            path = kit.LIBERTY / f"asap7sc7p5t_{library}_{flavour}_{corner}_nldm_{stamp}{ending}"
            if not path.is_file():
                fail(f"kit Liberty missing: {path}")
            if path not in texts:
                texts[path] = kit.read_text(path)
            try:
                tables[corner] = delay_tables(texts[path], f"{cell}_ASAP7_75t_{FLAVOURS[flavour]}", related, output)
            except (ValueError, TypeError, IndexError) as error:
                fail(f"cannot read {cell} from {path.name}: {error}")
        slow, fast, points = [], [], []
        for kind in ("cell_rise", "cell_fall"):
            typical = tables["TT"][kind]
            for corner in ("SS", "FF"):
                if tables[corner][kind][:2] != typical[:2]:
                    fail(f"{cell} {kind}: table indices differ between TT and {corner}")
            for row in POINTS:
                for column in POINTS:
                    base = typical[2][row][column]
                    slow.append(tables["SS"][kind][2][row][column] / base)
                    fast.append(tables["FF"][kind][2][row][column] / base)
                    points.append((typical[0][row], typical[1][column]))
        loads = sorted({load for _, load in points})
        rows.append((cell, f"{related}->{output}", loads, geometric_mean(slow), min(slow), max(slow),
                     geometric_mean(fast), min(fast), max(fast)))
    late = geometric_mean([row[3] for row in rows])
    early = geometric_mean([row[6] for row in rows])
    return late, early, rows


def read_factors(path):
    """Factors given in a file, for trials only."""
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in ("late", "early"):
            fail(f"unparsed line in {path}: {line}")
        values[fields[0]] = float(fields[1])
    if set(values) != {"late", "early"}:
        fail(f"{path} must give both late and early")
    return values["late"], values["early"]


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def pairs(values, what):
    table = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            fail(f"{what} must be given as CORNER=PATH with CORNER one of {CORNERS}")
        table[corner] = path
    return table


def run_session(job):
    level, corner, env, log = job
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/targets/sram_margin.tcl")],
                                capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        return level, corner, None, "cannot run sta: not installed"
    except subprocess.TimeoutExpired:
        return level, corner, None, f"sta timed out after {TIMEOUT_S} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or not re.search(r"^MARGIN done", text, re.M):
        return level, corner, None, f"sta stopped ({log})"
    return level, corner, text, None


def library_check(text, label, side):
    """Library check at the sample SRAM's address pin, in ps."""
    section = re.search(rf"^MARGIN section {label} {side} check at .*?\n(.*?)(?=^MARGIN )", text, re.M | re.S)
    if not section:
        return None
    found = re.search(rf"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library {side} time", section[1], re.M)
    return abs(float(found[1])) if found else None


def judge(level, corner, text, late, early, expected_srams):
    """Figures of one session and the problems found in it."""
    problems = []
    where = f"{level} {corner}"
    if re.search(r"^Error", text, re.M):
        problems.append(f"{where}: errors in the session's log")
    # physical cells without a Liberty view are black boxes and time nothing
    unmatched = []
    for line in re.findall(r"^Warning.*not found.*$", text, re.M):
        module = re.search(r"module (\w+) not found", line)
        if not (module and kit.PHYSICAL.match(module[1])):
            unmatched.append(line)
    if unmatched:
        problems.append(f"{where}: {len(unmatched)} names not found, first: {unmatched[0]}")
    srams = re.search(r"^MARGIN srams (\d+) outputs (\d+) inputs (\d+)", text, re.M)
    if not srams or int(srams[1]) != expected_srams or int(srams[2]) == 0 or int(srams[3]) == 0:
        problems.append(f"{where}: expected {expected_srams} SRAMs with their pins, found "
                        f"{srams[1] if srams else 'none'}")
    clocked = re.search(r"^MARGIN registers (\d+) unclocked (\d+) ?(\S*)", text, re.M)
    if not clocked or int(clocked[1]) == 0:
        problems.append(f"{where}: no register clock pins read")
    elif int(clocked[2]):
        problems.append(f"{where}: {clocked[2]} register clock pins without a clock arrival, first {clocked[3]}")

    # the read arc and the address check under both derates
    scale = late if corner == "SS" else early
    expected = {
        ("signoff", "max"): READ_PS * (1 + TYPICAL_DERATE), ("signoff", "min"): READ_PS * (1 - TYPICAL_DERATE),
        ("scaled", "max"): READ_PS * scale * (1 + DERATE), ("scaled", "min"): READ_PS * scale * (1 - DERATE),
    }
    arcs = {}
    for label, kind, value in re.findall(r"^MARGIN arc (\w+) (max|min) (\S+)", text, re.M):
        arcs[(label, kind)] = None if value == "none" else float(value)
    for key, value in expected.items():
        seen = arcs.get(key)
        if seen is None:
            problems.append(f"{where}: no {key[1]} read arc of the sample SRAM under the {key[0]} derate")
        elif abs(seen - value) > 0.2:
            problems.append(f"{where}: read arc {seen:.1f} ps under the {key[0]} derate, {value:.1f} ps expected")
    checks = {label: library_check(text, label, "setup") for label in ("signoff", "scaled")}
    holds = {label: library_check(text, label, "hold") for label in ("signoff", "scaled")}
    wanted = {"signoff": CHECK_PS * (1 + TYPICAL_DERATE), "scaled": CHECK_PS * (late if corner == "SS" else 1.0)}
    for label in ("signoff", "scaled"):
        if checks[label] is None or abs(checks[label] - wanted[label]) > 0.2:
            problems.append(f"{where}: SRAM setup check {checks[label]} ps under the {label} derate, "
                            f"{wanted[label]:.1f} ps expected")
        if holds[label] is None or holds[label] < CHECK_PS - 0.05:
            problems.append(f"{where}: SRAM hold check {holds[label]} ps under the {label} derate, "
                            f"at least the typical {CHECK_PS:.1f} ps expected")

    slacks = {}
    for label, figure, value, failing, endpoint, start in re.findall(
            r"^MARGIN slack (\w+) (\w+) (\S+) ?(\d*) ?(\S*) ?(\S*)", text, re.M):
        slacks[(label, figure)] = None if value == "none" else (float(value), int(failing), endpoint, start)
    design = {label: (float(setup), float(hold)) for label, setup, hold in
              re.findall(r"^MARGIN design (\w+) (\S+) (\S+)", text, re.M)}
    reference = re.search(r"^MARGIN reference (\S+)", text, re.M)
    return {"arcs": arcs, "checks": checks, "holds": holds, "slacks": slacks, "design": design,
            "reference": reference[1] if reference else None}, problems


def main():
    parser = argparse.ArgumentParser(description="SRAM margin with their typical view scaled to SS and FF")
    parser.add_argument("--part-netlist")
    parser.add_argument("--print-factors", action="store_true", help="print the kit's late and early factors and stop")
    parser.add_argument("--part-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--level", action="append", choices=LEVELS, help="time only these levels, which never passes")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="time only these corners, which never passes")
    parser.add_argument("--factors", help="late and early factors from a file in place of the kit's, which never passes")
    parser.add_argument("--out", default="build/own/sram_margin")
    args = parser.parse_args()

    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    corners = [corner for corner in CORNERS if corner in (args.corner or CORNERS)]
    # factors
    texts = {}
    spread = {flavour: derive_factors(flavour, texts) for flavour in FLAVOURS}
    late, early, rows = spread[FLAVOUR]
    print(f"SRAM_MARGIN {'cell':<10} {'arc':<8} {'loads fF':<20} {'SS/TT':>6} {'min':>6} {'max':>6} "
          f"{'FF/TT':>6} {'min':>6} {'max':>6}")
    for cell, arc, loads, slow, slow_low, slow_high, fast, fast_low, fast_high in rows:
        shown = ", ".join(f"{load:g}" for load in loads)
        print(f"SRAM_MARGIN {cell:<10} {arc:<8} {shown:<20} {slow:>6.3f} {slow_low:>6.3f} {slow_high:>6.3f} "
              f"{fast:>6.3f} {fast_low:>6.3f} {fast_high:>6.3f}")
    for flavour, (slow, fast, _) in spread.items():
        print(f"SRAM_MARGIN flavour {flavour:<5} SS/TT {slow:.3f}  FF/TT {fast:.3f}")
    print(f"SRAM_MARGIN factors from the kit's {FLAVOUR} flavour: late (TT to SS) {late:.3f}, early (TT to FF) {early:.3f}")
    if args.print_factors:
        print(f"late {late:.6f}\nearly {early:.6f}")
        return
    if not args.part_netlist:
        fail("not run, no --part-netlist")
    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    if args.factors:
        if not Path(args.factors).is_file():
            fail(f"not run, factor file missing: {args.factors}")
        late, early = read_factors(args.factors)
        print(f"SRAM_MARGIN factors from {args.factors}: late {late:.3f}, early {early:.3f}")

    # inputs
    part_spef = pairs(args.part_spef, "--part-spef")
    top_spef = pairs(args.top_spef, "--top-spef")
    needed = [args.part_netlist] + [part_spef.get(corner, f"(no --part-spef {corner})") for corner in corners]
    if "flat" in levels:
        needed += [args.top_netlist or "(no --top-netlist)"]
        needed += [top_spef.get(corner, f"(no --top-spef {corner})") for corner in corners]
    absent = [path for path in needed if not Path(path).is_file()]
    if absent:
        fail(f"not run, inputs missing: {', '.join(absent)}")

    jobs = []
    for level in reversed(levels):
        for corner in corners:
            libraries = kit.cell_libraries(corner) + kit.macro_libraries()
            if kit.missing(libraries):
                fail(f"kit Liberty missing: {kit.missing(libraries)[0]}")
            env = dict(os.environ)
            env.update({
                "MARGIN_LIBS": " ".join(str(path) for path in libraries),
                "MARGIN_CORNER": corner,
                "MARGIN_LATE": f"{late:.6f}",
                "MARGIN_EARLY": f"{early:.6f}",
                "MARGIN_DERATE": str(DERATE),
            })
            if level == "copy":
                env.update({
                    "MARGIN_NETLISTS": str(Path(args.part_netlist).resolve()),
                    "MARGIN_DESIGN": "skc_part",
                    "MARGIN_SDC": str(ROOT / "constraints/skc_part.func.sdc"),
                    "MARGIN_SPEF": str(Path(part_spef[corner]).resolve()),
                })
            else:
                env.update({
                    "MARGIN_NETLISTS": f"{Path(args.part_netlist).resolve()} {Path(args.top_netlist).resolve()}",
                    "MARGIN_DESIGN": "skc_top",
                    "MARGIN_SDC": str(ROOT / "constraints/skc_top.func.sdc"),
                    "MARGIN_TOP_SPEF": str(Path(top_spef[corner]).resolve()),
                    "MARGIN_PART_SPEF": str(Path(part_spef[corner]).resolve()),
                    "MARGIN_COPIES": str(COPIES),
                })
            jobs.append((level, corner, env, out / f"{level}_{corner}.log"))

    # the flat sessions first, two at a time
    with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        results = list(pool.map(run_session, jobs))

    problems = []
    figures = {}
    for level, corner, text, error in results:
        if error:
            fail(f"{level} {corner}: {error}")
        expected = SRAMS_PER_COPY * (COPIES if level == "flat" else 1)
        figures[(level, corner)], found = judge(level, corner, text, late, early, expected)
        problems += found

    # -------------------------------------------------------------------------
    # Tables
    # -------------------------------------------------------------------------
    def shown(value):
        return "none" if value is None else f"{value:.1f}"

    for (level, corner), seen in figures.items():
        if seen["reference"]:
            print(f"SRAM_MARGIN {level} {corner}: port budgets from {seen['reference']}")
    print("SRAM_MARGIN sample SRAM in ps, with sign-off's 10% derate / scaled (estimate)")
    print(f"SRAM_MARGIN {'level':<5} {'corner':<6} {'read arc':<15} {'setup check':<13} {'hold check':<13}")
    for level in levels:
        for corner in corners:
            seen = figures[(level, corner)]
            kind = "max" if corner == "SS" else "min"
            arc = f"{shown(seen['arcs'].get(('signoff', kind)))} / {shown(seen['arcs'].get(('scaled', kind)))}"
            check = f"{shown(seen['checks']['signoff'])} / {shown(seen['checks']['scaled'])}"
            hold = f"{shown(seen['holds']['signoff'])} / {shown(seen['holds']['scaled'])}"
            print(f"SRAM_MARGIN {level:<5} {corner:<6} {arc:<15} {check:<13} {hold:<13}")

    print("SRAM_MARGIN worst slack in ps (estimate), with sign-off's 10% derate and scaled")
    print(f"SRAM_MARGIN {'level':<5} {'corner':<6} {'figure':<31} {'10%':>8} {'scaled':>8} {'below 0':>7}  "
          f"worst endpoint, scaled")
    for level in levels:
        for corner, figure, title in FIGURES:
            if corner not in corners:
                continue
            slacks = figures[(level, corner)]["slacks"]
            reference, scaled = slacks.get(("signoff", figure)), slacks.get(("scaled", figure))
            if reference is None or scaled is None:
                problems.append(f"{level} {corner}: no path for {title}")
                continue
            print(f"SRAM_MARGIN {level:<5} {corner:<6} {title:<31} {reference[0]:>8.1f} {scaled[0]:>8.1f} "
                  f"{scaled[1]:>7}  {scaled[2]}")
            for label, value in (("sign-off's 10% derate", reference), ("the scaled view (estimate)", scaled)):
                if value[0] < 0:
                    problems.append(f"{level} {corner} {title} {value[0]:.1f} ps with {label} at {value[2]} "
                                    f"({value[1]} endpoints below 0)")
        for corner in corners:
            design = figures[(level, corner)]["design"]
            if "signoff" in design and "scaled" in design:
                kind = 0 if corner == "SS" else 1
                title = "whole design, " + ("setup" if corner == "SS" else "hold")
                print(f"SRAM_MARGIN {level:<5} {corner:<6} {title:<31} {design['signoff'][kind]:>8.1f} "
                      f"{design['scaled'][kind]:>8.1f}")

    if args.factors:
        problems.append(f"factors read from {args.factors}, not derived from the kit")
    if levels != LEVELS or corners != CORNERS:
        problems.append(f"only {', '.join(levels)} at {', '.join(corners)} timed")
    if problems:
        fail("; ".join(problems))
    print(f"SRAM_MARGIN PASS: no negative slack on the SRAM paths of the copy and the block flat with the SRAMs "
          f"scaled by {late:.3f} at SS and {early:.3f} at FF (estimate)")


if __name__ == "__main__":
    main()
