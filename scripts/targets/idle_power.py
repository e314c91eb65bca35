#!/usr/bin/env python3
# =============================================================================
# idle_power.py  Idle against full-load standard-cell power at SS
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

LIMIT_PCT = 15.0
ANNOTATED_MIN = 0.95
TIMEOUT_S = 3600
MODELS = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


def fail(message):
    print(f"IDLE_POWER FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}: not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT_S} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def write_netlist(odb, out):
    """Netlist of a database without taps and fill, for simulation."""
    netlist = out / f"{odb.stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(
        f"read_db {odb}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    result = run(["openroad", "-no_splash", "-exit", str(script)], out / "write_netlist.log")
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist of {odb}")
    return netlist


def power(phase, vcd, args, out, libraries):
    """Power groups in W from OpenSTA with the phase's activity."""
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(str(path) for path in libraries),
        "POWER_SDC": str(Path(args.sdc).resolve()),
        "POWER_VCD": str(vcd),
        "POWER_SCOPE": "part_load_tb/dut",
        "POWER_TOP": args.top,
    })
    if args.odb:
        env["POWER_DB"] = str(Path(args.odb).resolve())
    else:
        env["POWER_NETLIST"] = str(Path(args.netlist).resolve())
    if args.spef:
        env["POWER_SPEF"] = str(Path(args.spef).resolve())
    log = out / f"power_{phase}.log"
    tool = "openroad" if args.odb else "sta"
    result = run([tool, "-no_splash", "-exit", str(ROOT / "scripts/targets/power.tcl")], log, env)
    text = result.stdout + result.stderr
    if result.returncode != 0:
        fail(f"OpenSTA stopped on the {phase} run ({log})")

    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        fail(f"no activity annotation in {log}")
    share = int(annotated[1]) / max(1, int(annotated[1]) + int(missing[1]))
    if share < ANNOTATED_MIN:
        fail(f"{phase}: only {100 * share:.1f}% of pins have activity from the simulation")

    groups = {}
    for group in GROUPS + ["Total"]:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            fail(f"no {group} row in {log}")
        groups[group] = [float(value) for value in found.groups()]
    parasitics = re.search(r"^POWER parasitics (.*)$", text, re.M)
    return groups, parasitics[1] if parasitics else "unknown"


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power at most 15% of full load, at SS")
    parser.add_argument("--odb", help="placed or final database of the partition")
    parser.add_argument("--netlist", help="netlist of the partition, when no database is given")
    parser.add_argument("--top", default="skc_part")
    parser.add_argument("--spef", help="extracted parasitics at SS")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/skc_part.func.sdc"))
    parser.add_argument("--edit", help="sed script applied to the netlist before the runs (netlist input only)")
    parser.add_argument("--window", type=int, default=800, help="measured cycles of each run")
    parser.add_argument("--out", default="build/own/idle_power")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # inputs
    if bool(args.odb) == bool(args.netlist):
        fail("give exactly one of --odb and --netlist")
    for path in (args.odb, args.netlist, args.spef, args.sdc):
        if path and not Path(path).is_file():
            fail(f"input {path} is missing")
    libraries = kit.cell_libraries("SS") + kit.macro_libraries()
    if kit.missing(libraries):
        fail(f"kit Liberty missing: {kit.missing(libraries)[0]}")
    netlist = write_netlist(Path(args.odb).resolve(), out) if args.odb else Path(args.netlist).resolve()
    if args.edit:
        if args.odb:
            fail("--edit needs --netlist, since power is read from the database otherwise")
        edited = out / f"{netlist.stem}.edited.v"
        result = run(["sed", "-f", str(Path(args.edit).resolve()), str(netlist)], out / "edit.log")
        if result.returncode != 0:
            fail(f"sed script {args.edit} failed")
        if result.stdout == netlist.read_text():
            fail(f"sed script {args.edit} changed nothing")
        edited.write_text(result.stdout)
        netlist = edited
        args.netlist = str(edited)

    # simulation of both runs
    cells = out / "cells.v"
    result = run([sys.executable, str(ROOT / "scripts/sim/cells.py"), str(cells)], out / "cells.log")
    if result.returncode != 0:
        fail("cell models could not be prepared (cells.log)")
    program = out / "load.vvp"
    sources = [ROOT / "scripts/sim/part_load_tb.sv"] + [ROOT / name for name in MODELS] + [netlist, cells]
    result = run(["iverilog", "-g2012", "-o", str(program), "-s", "part_load_tb"] + [str(path) for path in sources],
                 out / "build.log")
    if result.returncode != 0 or not program.exists():
        fail("Icarus could not build the simulation (build.log)")

    figures = {}
    for phase in ("idle", "load"):
        vcd = out / f"{phase}.vcd"
        result = run(["vvp", "-n", str(program), f"+phase={phase}", f"+vcd={vcd}", f"+window={args.window}"],
                     out / f"sim_{phase}.log")
        lines = (result.stdout + result.stderr).splitlines()
        summary = [line for line in lines if line.startswith("LOAD ") and "window" in line]
        if result.returncode != 0 or "LOAD PASS" not in lines or not summary or not vcd.is_file():
            fail(f"the {phase} simulation did not finish (sim_{phase}.log)")
        print(summary[0])
        figures[phase] = power(phase, vcd, args, out, libraries)

    # standard cells only: macros and pads aside
    rows = {}
    for phase, (groups, _) in figures.items():
        cell_total = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        cell_leakage = groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]
        rows[phase] = (cell_total, cell_leakage, groups["Clock"][3])
    parasitics = figures["load"][1]
    estimate = not args.spef
    print(f"IDLE_POWER {'run':<6} {'cells mW':>9} {'leakage mW':>11} {'clock mW':>9}")
    for phase, (total, leakage, clock) in rows.items():
        print(f"IDLE_POWER {phase:<6} {total * 1e3:>9.4f} {leakage * 1e3:>11.4f} {clock * 1e3:>9.4f}")
    if rows["load"][0] <= 0:
        fail("full-load standard-cell power is zero")
    ratio = 100.0 * rows["idle"][0] / rows["load"][0]
    source = str(args.odb or args.netlist)
    note = f"SS, parasitics {parasitics}, {'ESTIMATE' if estimate else 'extracted'}, on {source}"
    if ratio > LIMIT_PCT:
        fail(f"idle is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}% ({note})")
    print(f"IDLE_POWER PASS: idle is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}% ({note})")


if __name__ == "__main__":
    main()
