#!/usr/bin/env python3
# =============================================================================
# flat_timing.py  Flat timing and clock skew across the hierarchy
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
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


def main():
    parser = argparse.ArgumentParser(description="flat timing of skc_top with every copy of skc_part")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--part-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--no-spef", action="store_true", help="trial run without parasitics, which never passes")
    parser.add_argument("--out", default="build/own/flat_timing")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # inputs
    top_spef = pairs(args.top_spef, "--top-spef")
    part_spef = pairs(args.part_spef, "--part-spef")
    needed = [args.top_netlist, args.part_netlist]
    if not args.no_spef:
        for corner in CORNERS:
            if corner not in top_spef or corner not in part_spef:
                fail(f"no parasitics at {corner} for both levels")
            needed += [top_spef[corner], part_spef[corner]]
    absent = [path for path in needed if not Path(path).is_file()]
    if absent:
        fail(f"not run, inputs missing: {', '.join(absent)}")

    problems = []
    rows = []
    for corner in CORNERS:
        libraries = kit.cell_libraries(corner) + kit.macro_libraries()
        if kit.missing(libraries):
            fail(f"kit Liberty missing: {kit.missing(libraries)[0]}")
        for mode in MODES:
            env = dict(os.environ)
            env.update({
                "FLAT_LIBS": " ".join(str(path) for path in libraries),
                "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
                "FLAT_PART_NETLIST": str(Path(args.part_netlist).resolve()),
                "FLAT_SDC": str(ROOT / f"constraints/skc_top.{mode}.sdc"),
                "FLAT_COPIES": str(COPIES),
                "FLAT_DERATE": str(DERATE),
            })
            if not args.no_spef:
                env["FLAT_TOP_SPEF"] = str(Path(top_spef[corner]).resolve())
                env["FLAT_PART_SPEF"] = str(Path(part_spef[corner]).resolve())
            log = out / f"{corner}_{mode}.log"
            try:
                result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/targets/flat_timing.tcl")],
                                        capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
            except FileNotFoundError:
                fail("cannot run sta: not installed")
            except subprocess.TimeoutExpired:
                fail(f"sta timed out after {TIMEOUT_S} s at {corner} {mode}")
            text = result.stdout + result.stderr
            log.write_text(text)
            if result.returncode != 0 or "FLAT slack broadcast_hold" not in text:
                fail(f"sta stopped at {corner} {mode} ({log})")
            if re.search(r"^(Error|Warning: .*not found)", text, re.M):
                problems.append(f"{corner} {mode}: errors or unmatched names in {log.name}")

            spread = float(re.search(r"^FLAT spread (\S+)", text, re.M)[1])
            skews = [abs(float(value)) for clock, value in
                     re.findall(r"^Clock (\w+)\n(?:.*\n)*?\s*(-?[\d.]+) (?:setup|hold) skew", text, re.M) if clock == "clk"]
            slacks = {name: (None if value == "none" else float(value))
                      for name, value in re.findall(r"^FLAT slack (\w+) (\S+)", text, re.M)}
            rows.append((corner, mode, spread, max(skews) if skews else None, slacks))

            if mode == "func":
                if spread > SKEW_LIMIT_PS:
                    problems.append(f"{corner}: clock arrivals spread over {spread:.1f} ps")
                if not skews:
                    problems.append(f"{corner}: report_clock_skew gave no figure")
                elif max(skews) > SKEW_LIMIT_PS:
                    problems.append(f"{corner}: report_clock_skew {max(skews):.1f} ps")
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

    print(f"FLAT_TIMING {'corner':<6} {'mode':<6} {'spread ps':>10} {'skew ps':>8} {'setup ps':>9} {'hold ps':>8} {'bcast hold ps':>14}")
    for corner, mode, spread, skew, slacks in rows:
        cells = [slacks.get(name) for name in ("setup", "hold", "broadcast_hold")]
        shown = ["none" if value is None else f"{value:.1f}" for value in cells]
        print(f"FLAT_TIMING {corner:<6} {mode:<6} {spread:>10.1f} {'none' if skew is None else f'{skew:.1f}':>8} "
              f"{shown[0]:>9} {shown[1]:>8} {shown[2]:>14}")
    if args.no_spef:
        problems.append("trial without parasitics")
    if problems:
        fail("; ".join(problems))
    print(f"FLAT_TIMING PASS: skew within {SKEW_LIMIT_PS:.0f} ps and no negative slack across the boundary at SS and FF")


if __name__ == "__main__":
    main()
