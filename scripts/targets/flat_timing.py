#!/usr/bin/env python3
# =============================================================================
# flat_timing.py  Flat timing and clock skew across the hierarchy
# =============================================================================

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import gate_liberty  # noqa: E402
import kit  # noqa: E402

SKEW_LIMIT_PS = 100.0
DERATE = 0.05
COPIES = 8
TIMEOUT_S = 3600
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]


def fail(message):
    print(f"FLAT_TIMING FAIL: {message}")
    sys.exit(1)


def pairs(values, what):
    table = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            fail(f"{what} must be given as CORNER=PATH with CORNER one of {CORNERS}")
        table[corner] = path
    return table


def spread(path, text):
    """Latency spread over the clk sinks that the run wrote, None if the table is absent or short."""
    match = re.search(r"^FLAT sinks (\d+)", text, re.M)
    if not match or not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if len(lines) != int(match[1]) or not lines:
        return None
    levels = {}
    unclocked = []
    timed = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 4:
            return None
        pin, _, early, late = fields
        try:
            early, late = float(early), float(late)
        except ValueError:
            return None
        if not (math.isfinite(early) and math.isfinite(late)):
            unclocked.append(pin)
            continue
        latency = (early + late) / 2
        level = pin.split("/")[0] if pin.startswith("u_part") else "top"
        levels.setdefault(level, []).append(latency)
        timed.append((latency, pin))
    if not timed:
        return None
    levels = dict(sorted(levels.items(), key=lambda item: (item[0] != "top", item[0])))
    return {"spread": max(timed)[0] - min(timed)[0], "earliest": min(timed), "latest": max(timed),
            "levels": levels, "unclocked": unclocked}


def gate_libraries(libraries, folder):
    """The corner's libraries with each SEQ file swapped for its run-time copy."""
    folder.mkdir(parents=True, exist_ok=True)
    swapped = []
    for path in libraries:
        name = Path(path).name
        if "_SEQ_" not in name:
            swapped.append(path)
            continue
        target = folder / name.removesuffix(".gz")
        gates = gate_liberty.rewrite(path, target)
        if not gates or any(count != 2 for count in gates.values()):
            fail(f"clock gate arcs of {name} not as expected: {gates}")
        swapped.append(target)
    return swapped


def main():
    parser = argparse.ArgumentParser(description="flat timing of skc_top with every copy of skc_part")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--part-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--no-spef", action="store_true", help="trial run without parasitics, which never passes")
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT_PS, help="skew limit in ps, tighter only")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="time only these corners, which never passes")
    parser.add_argument("--mode", action="append", choices=MODES, help="time only these modes, which never passes")
    parser.add_argument("--stock-gate-arcs", action="store_true",
                        help="read the kit's clock gate arcs unchanged, which never passes")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions side by side, one thread each")
    parser.add_argument("--out", default="build/own/flat_timing")
    args = parser.parse_args()

    if not 0 < args.limit <= SKEW_LIMIT_PS:
        fail(f"--limit must lie above 0 and at most {SKEW_LIMIT_PS:.0f} ps")
    corners = [corner for corner in CORNERS if corner in (args.corner or CORNERS)]
    modes = [mode for mode in MODES if mode in (args.mode or MODES)]

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # inputs
    top_spef = pairs(args.top_spef, "--top-spef")
    part_spef = pairs(args.part_spef, "--part-spef")
    needed = [args.top_netlist, args.part_netlist]
    if not args.no_spef:
        for corner in corners:
            if corner not in top_spef or corner not in part_spef:
                fail(f"no parasitics at {corner} for both levels")
            needed += [top_spef[corner], part_spef[corner]]
    absent = [path for path in needed if not Path(path).is_file()]
    if absent:
        fail(f"not run, inputs missing: {', '.join(absent)}")

    problems = []
    rows = []
    copies = []
    libraries = {}
    for corner in corners:
        libraries[corner] = kit.cell_libraries(corner) + kit.macro_libraries()
        if kit.missing(libraries[corner]):
            fail(f"kit Liberty missing: {kit.missing(libraries[corner])[0]}")
        if not args.stock_gate_arcs:
            libraries[corner] = gate_libraries(libraries[corner], out / "gate_liberty" / corner)

    def run(corner, mode):
        env = dict(os.environ)
        env.update({
            "FLAT_LIBS": " ".join(str(path) for path in libraries[corner]),
            "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
            "FLAT_PART_NETLIST": str(Path(args.part_netlist).resolve()),
            "FLAT_SDC": str(ROOT / f"constraints/skc_top.{mode}.sdc"),
            "FLAT_COPIES": str(COPIES),
            "FLAT_DERATE": str(DERATE),
            "FLAT_SINKS": str(out / f"{corner}_{mode}_sinks.tsv"),
        })
        if not args.no_spef:
            env["FLAT_TOP_SPEF"] = str(Path(top_spef[corner]).resolve())
            env["FLAT_PART_SPEF"] = str(Path(part_spef[corner]).resolve())
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/targets/flat_timing.tcl")],
                                    capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
        except FileNotFoundError:
            return None, "cannot run sta: not installed"
        except subprocess.TimeoutExpired:
            return None, f"sta timed out after {TIMEOUT_S} s at {corner} {mode}"
        text = result.stdout + result.stderr
        (out / f"{corner}_{mode}.log").write_text(text)
        if result.returncode != 0 or "FLAT copies done" not in text:
            return None, f"sta stopped at {corner} {mode} ({out / f'{corner}_{mode}.log'})"
        return text, None

    jobs = [(corner, mode) for corner in corners for mode in modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))
    for (corner, mode), (text, error) in zip(jobs, results):
        if error:
            fail(error)
        log = out / f"{corner}_{mode}.log"
        if re.search(r"^(Error|Warning: .*not found)", text, re.M):
            problems.append(f"{corner} {mode}: errors or unmatched names in {log.name}")

        skew = spread(out / f"{corner}_{mode}_sinks.tsv", text)
        if skew is None:
            fail(f"no clock latency table at {corner} {mode}")
        # OpenSTA's pairwise skew is printed only. It pairs leaves with the
        # copies' clock gates, which sit a whole copy tree above them, and it
        # adds derates and uncertainty.
        pairwise = [abs(float(value)) for clock, value in
                    re.findall(r"^Clock (\w+)\n(?:.*\n)*?\s*(-?[\d.]+) (?:setup|hold) skew", text, re.M)
                    if clock == "clk"]
        slacks = {name: (None if value == "none" else float(value))
                  for name, value in re.findall(r"^FLAT slack (\w+) (\S+)", text, re.M)}
        rows.append((corner, mode, skew, max(pairwise) if pairwise else None, slacks))

        if skew["unclocked"]:
            problems.append(f"{corner} {mode}: {len(skew['unclocked'])} clk sinks without a clock arrival, "
                            f"first {skew['unclocked'][0]}")
        elif skew["spread"] > args.limit:
            problems.append(f"{corner} {mode}: skew across the hierarchy {skew['spread']:.1f} ps "
                            f"over the {args.limit:.0f} ps limit")
        # In shift mode scan_en selects every register's scan input, so
        # no functional path reaches the broadcast registers; their scan
        # inputs' hold counts under "hold".
        judged = ["hold"] + (["broadcast_hold"] if mode == "func" else []) + \
                 (["setup"] if corner == "SS" else [])
        for name in judged:
            if slacks.get(name) is None:
                problems.append(f"{corner} {mode}: no {name} path across the boundary")
            elif slacks[name] < 0:
                problems.append(f"{corner} {mode}: {name} slack {slacks[name]:.1f} ps")

        found = re.findall(r"^FLAT copy (u_part\d+) (into|out_of) (setup|hold) (\S+)(?: (\S+) (\S+))?$", text, re.M)
        if len(found) != COPIES * 4:
            fail(f"{corner} {mode}: {len(found)} of {COPIES * 4} copy path lines in {log.name}")
        for copy, direction, check, slack, start, end in found:
            slack = None if slack == "none" else float(slack)
            copies.append((corner, mode, copy, direction, check, slack, start, end))
            if check == "setup" and corner != "SS":
                continue
            if slack is None:
                problems.append(f"{corner} {mode}: no {check} path {direction.replace('_', ' ')} {copy}")
            elif slack < 0:
                problems.append(f"{corner} {mode}: {check} slack {slack:.1f} ps {direction.replace('_', ' ')} "
                                f"{copy} ({start} to {end})")

        scans = re.findall(r"^FLAT scan (u_part\d+) (into|out_of) hold (\S+)(?: (\S+) (\S+))?$", text, re.M)
        if len(scans) != COPIES * 2:
            fail(f"{corner} {mode}: {len(scans)} of {COPIES * 2} scan path lines in {log.name}")
        for copy, direction, slack, start, end in scans:
            slack = None if slack == "none" else float(slack)
            copies.append((corner, mode, copy, f"scan_{direction}", "hold", slack, start, end))
            if mode != "shift":
                continue
            if slack is None:
                problems.append(f"{corner} shift: no scan path {direction.replace('_', ' ')} {copy}")
            elif slack < 0:
                problems.append(f"{corner} shift: scan hold slack {slack:.1f} ps {direction.replace('_', ' ')} "
                                f"{copy} ({start} to {end})")

    with open(out / "copies.tsv", "w") as table:
        table.write("corner\tmode\tcopy\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint\n")
        for row in copies:
            table.write("\t".join("none" if value is None else str(value) for value in row) + "\n")

    print(f"FLAT_TIMING {'corner':<6} {'mode':<6} {'skew ps':>8} {'pairwise ps':>12} {'setup ps':>9} "
          f"{'hold ps':>8} {'bcast hold ps':>14}")
    for corner, mode, skew, pairwise, slacks in rows:
        cells = [skew["spread"], pairwise] + [slacks.get(name) for name in ("setup", "hold", "broadcast_hold")]
        shown = ["none" if value is None else f"{value:.1f}" for value in cells]
        print(f"FLAT_TIMING {corner:<6} {mode:<6} {shown[0]:>8} {shown[1]:>12} {shown[2]:>9} {shown[3]:>8} {shown[4]:>14}")

    print(f"FLAT_TIMING {'corner':<6} {'mode':<6} {'level':<8} {'sinks':>6} {'min ps':>8} {'mean ps':>8} "
          f"{'max ps':>8} {'spread ps':>10}")
    for corner, mode, skew, _, _ in rows:
        for level, values in skew["levels"].items():
            low, high = min(values), max(values)
            print(f"FLAT_TIMING {corner:<6} {mode:<6} {level:<8} {len(values):>6} {low:>8.1f} "
                  f"{sum(values) / len(values):>8.1f} {high:>8.1f} {high - low:>10.1f}")
        print(f"FLAT_TIMING {corner:<6} {mode:<6} earliest {skew['earliest'][0]:.1f} ps at {skew['earliest'][1]}")
        print(f"FLAT_TIMING {corner:<6} {mode:<6} latest   {skew['latest'][0]:.1f} ps at {skew['latest'][1]}")
        if skew["unclocked"]:
            print(f"FLAT_TIMING {corner:<6} {mode:<6} {len(skew['unclocked'])} sinks without a clock arrival, "
                  f"first {skew['unclocked'][0]}")

    print(f"FLAT_TIMING {'corner':<6} {'mode':<6} {'direction':<9} {'check':<6} {'slack ps':>9} path")
    for corner in corners:
        for mode in modes:
            for direction in ("into", "out_of", "scan_into", "scan_out_of"):
                for check in ("setup", "hold"):
                    timed = [row for row in copies if row[:2] == (corner, mode) and row[3:5] == (direction, check)
                             and row[5] is not None]
                    if not timed:
                        continue
                    worst = min(timed, key=lambda row: row[5])
                    print(f"FLAT_TIMING {corner:<6} {mode:<6} {direction:<9} {check:<6} {worst[5]:>9.1f} "
                          f"{worst[2]}: {worst[6]} to {worst[7]}")

    if args.no_spef:
        problems.append("trial without parasitics")
    if args.stock_gate_arcs:
        problems.append("trial with the kit's clock gate arcs unchanged")
    if corners != CORNERS or modes != MODES:
        problems.append(f"only {', '.join(corners)} in {', '.join(modes)} mode timed")
    if problems:
        fail("; ".join(problems))
    print(f"FLAT_TIMING PASS: every clk sink clocked, skew across the hierarchy within {args.limit:.0f} ps "
          f"and no negative slack across the boundary at SS and FF in both modes")


if __name__ == "__main__":
    main()
