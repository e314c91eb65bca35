#!/usr/bin/env python3
# =============================================================================
# idle_power.py  Idle against full-load standard-cell power at SS
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import kit  # noqa: E402

LIMIT_PCT = 15.0
ANNOTATED_MIN = 0.95
TIMEOUT_S = 3600
MODELS = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
COPIES = 8
SUPPLY = "VDD"
SAIF_TIMES = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")

# Every gate must be shut from the 300th idle cycle after traffic or reset.
# The partition's idle window opens 50 cycles after its 256-cycle SRAM sweep,
# and the block's at BLOCK_IDLE_START cycles after reset.
BLOCK_IDLE_START = 600
CLOCK_GATE = re.compile(r"^\s*(ICGx\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
GATE_OUTPUT = re.compile(r"\.GCLK\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def fail(message):
    print(f"IDLE_POWER FAIL: {message}")
    sys.exit(1)


def execute(command, log, env=None, folder=None):
    """Completed process, or the reason it could not finish."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, env=env, cwd=folder)
    except FileNotFoundError:
        return f"cannot run {command[0]}: not installed"
    except subprocess.TimeoutExpired:
        return f"{command[0]} timed out after {TIMEOUT_S} s"
    Path(log).write_text(result.stdout + result.stderr)
    return result


def run(command, log, env=None):
    result = execute(command, log, env)
    if isinstance(result, str):
        fail(result)
    return result


def run_all(jobs, threads):
    """Jobs of (command, log, env) side by side, results in order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        results = list(pool.map(lambda job: execute(*job), jobs))
    for result in results:
        if isinstance(result, str):
            fail(result)
    return results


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


def apply_edit(netlist, edit, out, name=None):
    """Netlist after a sed script, or None when the script changed nothing."""
    name = name or netlist.stem
    edited = out / f"{name}.edited.v"
    result = run(["sed", "-f", str(Path(edit).resolve()), str(netlist)], out / f"edit_{name}.log")
    if result.returncode != 0:
        fail(f"sed script {edit} failed")
    if result.stdout == netlist.read_text():
        return None
    edited.write_text(result.stdout)
    return edited


def cell_models(out, verilator=False):
    prepared = out / "cells.prepared.v"
    result = run([sys.executable, str(ROOT / "scripts/sim/cells.py"), str(prepared)], out / "cells.log")
    if result.returncode != 0:
        fail("cell models could not be prepared (cells.log)")
    text = prepared.read_text()
    # Only the nets between cells are wanted in the activity file, and
    # tracing every model's inner wires would double its size.
    if verilator:
        text = "/* verilator tracing_off */\n" + text
    # An unchanged file keeps its date, so that Verilator can skip a build.
    cells = out / "cells.v"
    if not cells.is_file() or cells.read_text() != text:
        cells.write_text(text)
    return cells


def parse_power(phase, text, log):
    """Power groups in W and the parasitics note of one OpenSTA log."""
    annotated = re.search(r"^(?:vcd|saif)\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        fail(f"no activity annotation in {log}")
    share = int(annotated[1]) / max(1, int(annotated[1]) + int(missing[1]))
    if share < ANNOTATED_MIN:
        fail(f"{phase}: only {100 * share:.1f}% of pins have activity from the simulation ({log})")

    groups = {}
    for group in GROUPS + ["Total"]:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            fail(f"no {group} row in {log}")
        groups[group] = [float(value) for value in found.groups()]
    parasitics = re.search(r"^POWER parasitics (.*)$", text, re.M)
    return groups, parasitics[1] if parasitics else "unknown", share


def cell_rows(groups):
    """Standard cells only, macros and pads aside: total, leakage, clock."""
    return (groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3],
            groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2],
            groups["Clock"][3])


def judge(rows, note, gates):
    if rows["load"][0] <= 0:
        fail("full-load standard-cell power is zero")
    ratio = 100.0 * rows["idle"][0] / rows["load"][0]
    for line in gates:
        print(f"IDLE_POWER FAIL: {line}")
    if ratio > LIMIT_PCT:
        fail(f"idle is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}% ({note})")
    if gates:
        fail(f"{len(gates)} clock-gate checks failed, with idle at {ratio:.1f}% of full load ({note})")
    print(f"IDLE_POWER PASS: idle is {ratio:.1f}% of full load, limit {LIMIT_PCT:.0f}% ({note})")


# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

def plain(name):
    """A net or instance name without the escapes of Verilog, VCD or SAIF."""
    return name.replace("\\", "").strip()


def clock_gates(netlist):
    """{instance: GCLK net} of every clock-gate cell of a netlist."""
    gates = {}
    for _, instance, pins in CLOCK_GATE.findall(Path(netlist).read_text()):
        output = GATE_OUTPUT.search(pins)
        if not output:
            fail(f"clock gate {plain(instance)} has no GCLK net in {netlist}")
        gates[plain(instance)] = plain(output[1])
    if not gates:
        fail(f"no clock-gate cell in {netlist}")
    return gates


def gate_failures(gates, idle, load):
    """Lines for gates that clock in the idle window or stay shut under load.

    gates maps a gate to its GCLK net, and idle and load map nets to their
    toggle counts in each window."""
    failures = []
    for gate, net in sorted(gates.items()):
        if net not in idle or net not in load:
            failures.append(f"clock gate {gate}: no activity of its GCLK net {net} in the "
                            + ("idle" if net not in idle else "load") + " window")
            continue
        if idle[net] != 0:
            failures.append(f"clock gate {gate}: GCLK ({net}) toggled {idle[net]} times in the idle window")
        if load[net] == 0:
            failures.append(f"clock gate {gate}: GCLK ({net}) never toggled in the load window")
    shut = sum(1 for net in gates.values() if idle.get(net) == 0)
    opened = sum(1 for net in gates.values() if load.get(net, 0) > 0)
    print(f"IDLE_POWER gates: {len(gates)} clock gates, {shut} shut through the idle window, {opened} clocked in the load window")
    return failures


def vcd_toggles(vcd, scope, nets):
    """{net: value changes after the first dump} of scalar nets in one VCD scope."""
    codes = {}
    path = []
    toggles = {}
    values = {}
    with open(vcd) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                path.append(plain(fields[2]))
            elif fields[0] == "$upscope":
                path.pop()
            elif fields[0] == "$var" and path == scope and fields[2] == "1" and plain(fields[4]) in nets:
                codes.setdefault(fields[3], []).append(plain(fields[4]))
            elif fields[0] == "$enddefinitions":
                break
        for line in dump:
            if line[0] in "01xzXZ" and line[1:].strip() in codes:
                code = line[1:].strip()
                if code in values and values[code] != line[0]:
                    toggles[code] = toggles.get(code, 0) + 1
                values[code] = line[0]
    return {net: toggles.get(code, 0) for code in values for net in codes[code]}


def saif_toggles(saif, scopes):
    """{(scope, net): TC} of every net directly in the given SAIF instance paths."""
    counts = {}
    path = []
    depth = 0
    opened = []
    with open(saif) as activity:
        for line in activity:
            text = line.strip()
            instance = re.match(r"\(INSTANCE\s+(\S+)", text)
            if instance:
                path.append(plain(instance[1]))
                opened.append(depth)
            elif "(T0" in text and tuple(path) in scopes:
                toggle = re.search(r"\(TC (\d+)\)", text)
                if not toggle:
                    raise ValueError(f"no toggle count for {text[:80]}")
                counts[(tuple(path), plain(text.lstrip("(").split(" (T0")[0]))] = int(toggle[1])
            depth += text.count("(") - text.count(")")
            while opened and depth <= opened[-1]:
                opened.pop()
                path.pop()
    return counts


# -----------------------------------------------------------------------------
# One copy of skc_part
# -----------------------------------------------------------------------------

def part_power(phase, vcd, args, out, libraries):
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
    if result.returncode != 0:
        fail(f"OpenSTA stopped on the {phase} run ({log})")
    return parse_power(phase, result.stdout + result.stderr, log)


def part_mode(args, out, libraries):
    for path in (args.odb, args.netlist, args.spef, args.sdc):
        if path and not Path(path).is_file():
            fail(f"input {path} is missing")
    netlist = write_netlist(Path(args.odb).resolve(), out) if args.odb else Path(args.netlist).resolve()
    if args.edit:
        if args.odb:
            fail("--edit needs --netlist, since power is read from the database otherwise")
        netlist = apply_edit(netlist, args.edit, out)
        if netlist is None:
            fail(f"sed script {args.edit} changed nothing")
        args.netlist = str(netlist)

    # simulation of both runs
    cells = cell_models(out)
    program = out / "load.vvp"
    sources = [ROOT / "scripts/sim/part_load_tb.sv"] + [ROOT / name for name in MODELS] + [netlist, cells]
    result = run(["iverilog", "-g2012", "-o", str(program), "-s", "part_load_tb"] + [str(path) for path in sources],
                 out / "build.log")
    if result.returncode != 0 or not program.exists():
        fail("Icarus could not build the simulation (build.log)")

    gates = clock_gates(netlist)
    toggles = {}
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
        toggles[phase] = vcd_toggles(vcd, ["part_load_tb", "dut"], set(gates.values()))
        figures[phase] = part_power(phase, vcd, args, out, libraries)

    rows = {phase: cell_rows(groups) for phase, (groups, _, _) in figures.items()}
    print(f"IDLE_POWER {'run':<6} {'cells mW':>9} {'leakage mW':>11} {'clock mW':>9}")
    for phase, (total, leakage, clock) in rows.items():
        print(f"IDLE_POWER {phase:<6} {total * 1e3:>9.4f} {leakage * 1e3:>11.4f} {clock * 1e3:>9.4f}")
    estimate = not args.spef
    note = f"SS, parasitics {figures['load'][1]}, {'ESTIMATE' if estimate else 'extracted'}, on {args.odb or args.netlist}"
    judge(rows, note, gate_failures(gates, toggles["idle"], toggles["load"]))


# -----------------------------------------------------------------------------
# Whole block, every copy flat inside skc_top
# -----------------------------------------------------------------------------

def saif_window(before, after, window):
    """Activity between the ends of two runs of one program, as SAIF."""
    with open(before) as first, open(after) as second, open(window, "w") as out:
        for line_before, line_after in zip(first, second, strict=True):
            times_before = SAIF_TIMES.findall(line_before)
            times_after = SAIF_TIMES.findall(line_after)
            if line_after.lstrip().startswith("(DURATION"):
                length = int(line_after.split()[1].rstrip(")")) - int(line_before.split()[1].rstrip(")"))
                if length <= 0:
                    raise ValueError("the window has no length")
                out.write(f"(DURATION {length})\n")
            elif times_after:
                name_before = line_before.split(" (T0")[0]
                name_after = line_after.split(" (T0")[0]
                if name_before != name_after or [key for key, _ in times_before] != [key for key, _ in times_after]:
                    raise ValueError(f"nets differ: {name_before.strip()} and {name_after.strip()}")
                counts = [int(value) - int(value_before) for (_, value), (_, value_before) in zip(times_after, times_before)]
                if min(counts) < 0:
                    raise ValueError(f"{name_after.strip()} counts back")
                fields = " ".join(f"({key} {count})" for (key, _), count in zip(times_after, counts))
                out.write(f"{name_after} {fields})\n")
            elif line_before != line_after:
                raise ValueError(f"files differ at {line_after.strip()[:80]}")
            else:
                out.write(line_after)


def block_power(phase, saif, scope, args, netlists, out, libraries):
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(str(path) for path in libraries),
        "POWER_SDC": str(ROOT / "constraints/skc_top.func.sdc"),
        "POWER_NETLIST": str(netlists[0]),
        "POWER_PART_NETLIST": str(netlists[1]),
        "POWER_TOP": "skc_top",
        "POWER_SPEF": str(Path(args.top_spef).resolve()),
        "POWER_PART_SPEF": str(Path(args.part_spef).resolve()),
        "POWER_COPIES": str(COPIES),
        "POWER_SAIF": str(saif),
        "POWER_SCOPE": scope,
    })
    return (["sta", "-no_splash", "-exit", str(ROOT / "scripts/targets/power.tcl")], out / f"power_{phase}.log", env)


def instance_rows(text, section):
    """{instance: total W} from one report_power -instances section."""
    found = re.search(rf"^POWER section {section}\n(.*?)^POWER section", text, re.M | re.S)
    if not found:
        return None
    rows = {}
    for line in found[1].splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-\d.eE+]+", fields[3]):
            rows[fields[4]] = float(fields[3])
    return rows


def block_mode(args, out, libraries):
    started = time.time()
    inputs = [args.top_netlist, args.part_netlist, args.top_spef, args.part_spef]
    if None in inputs:
        fail("not run, the whole block needs --top-netlist, --part-netlist, --top-spef and --part-spef")
    absent = [path for path in inputs if not Path(path).is_file()]
    if absent:
        fail(f"not run, inputs missing: {', '.join(absent)}")
    netlists = [Path(args.top_netlist).resolve(), Path(args.part_netlist).resolve()]
    if args.edit:
        edited = [apply_edit(netlist, args.edit, out, name) for netlist, name in zip(netlists, ("top", "part"))]
        if edited == [None, None]:
            fail(f"sed script {args.edit} changed nothing")
        netlists = [new or old for new, old in zip(edited, netlists)]

    # gate-level builds of the idle bench and the workload bench
    cells = cell_models(out, verilator=True)
    models = [str(ROOT / name) for name in MODELS] + [str(cells)] + [str(path) for path in reversed(netlists)]
    # the bench includes its tests by a path from the repository
    benches = {
        "idle": ("top_idle_tb", ["scripts/sim/top_idle_tb.sv"]),
        "load": ("top_load_tb", ["tb/skc_bench_pkg.sv", "tb/skc_tb.sv", "scripts/sim/top_load_tb.sv"]),
    }
    # Verilator leaves signals named with a leading underscore out of the
    # trace, and those are most nets of a synthesized netlist.
    # The trace set-up of a flat netlist is one straight function of several
    # MB, which GCC took over 20 minutes a file to optimize, so the code
    # that runs once is compiled without optimization. Both benches build
    # side by side, and Verilator splits its code into one file per job.
    jobs = []
    for phase, (top, sources) in benches.items():
        jobs.append((["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                      "-j", str(max(1, args.threads // 2)), "-MAKEFLAGS", "OPT_SLOW=-O0", f"-I{ROOT}", "--top-module", top,
                      "--Mdir", str(out / f"obj_{phase}"), "-o", "bench"] + models + sources,
                     out / f"build_{phase}.log", None, ROOT))
    for phase, result in zip(benches, run_all(jobs, args.threads)):
        if result.returncode != 0 or not (out / f"obj_{phase}/bench").is_file():
            fail(f"Verilator could not build the {phase} bench (build_{phase}.log)")

    # Each activity window is the difference between a run to its end and
    # a run stopped at its start, since the dump counts from time zero.
    plusargs = {"idle": [f"+start={BLOCK_IDLE_START}", f"+window={args.idle_window}"],
                "load": [f"+window={args.load_window}", "+test=workload"]}
    jobs = []
    for phase in benches:
        for part in ("before", "after"):
            extra = ["+before"] if part == "before" else []
            jobs.append(([str(out / f"obj_{phase}/bench"), f"+saif={out / f'{phase}_{part}.saif'}"]
                         + plusargs[phase] + extra, out / f"sim_{phase}_{part}.log", None))
    results = run_all(jobs, args.threads)
    cycles = {}
    for index, phase in enumerate(benches):
        for part, result in zip(("before", "after"), results[2 * index:2 * index + 2]):
            text = result.stdout + result.stderr
            marks = re.findall(r"^POWER (start|stop) at cycle (\d+)", text, re.M)
            verdict = "BENCH PASS" if phase == "load" and args.load_window == 0 else "POWER PASS"
            if result.returncode != 0 or len(marks) != 2 or not (out / f"{phase}_{part}.saif").is_file() \
                    or (part == "after" and verdict not in text.splitlines()):
                fail(f"the {phase} simulation ({part}) did not finish (sim_{phase}_{part}.log)")
            cycles[(phase, part)] = [int(value) for _, value in marks]
        if cycles[(phase, "before")][1] != cycles[(phase, "after")][0]:
            fail(f"the {phase} runs disagree on the start of the window")
        start, stop = cycles[(phase, "after")]
        figures = re.findall(r"^FIGURE (\w+) (\d+)", results[2 * index + 1].stdout, re.M)
        print(f"IDLE_POWER {phase} window: cycles {start} to {stop} ({stop - start} cycles)"
              + "".join(f", {name} {value}" for name, value in figures))
        try:
            saif_window(out / f"{phase}_before.saif", out / f"{phase}_after.saif", out / f"{phase}.saif")
        except (ValueError, IndexError) as error:
            fail(f"{phase} activity window: {error}")

    # every gate of the top and of each copy
    scopes = {"idle": "top_idle_tb/dut", "load": "top_load_tb/bench/dut"}
    gates = {}
    for name, net in clock_gates(netlists[0]).items():
        gates[name] = ((), net)
    for name, net in clock_gates(netlists[1]).items():
        for copy in range(COPIES):
            gates[f"u_part{copy}/{name}"] = ((f"u_part{copy}",), net)
    toggles = {}
    for phase in benches:
        root = tuple(scopes[phase].split("/"))
        try:
            counts = saif_toggles(out / f"{phase}.saif", {root + inner for inner, _ in gates.values()})
        except ValueError as error:
            fail(f"{phase} activity window: {error}")
        toggles[phase] = {f"{'/'.join(inner + (net,))}": counts[root + inner, net]
                          for inner, net in gates.values() if (root + inner, net) in counts}
    gate_nets = {name: "/".join(inner + (net,)) for name, (inner, net) in gates.items()}

    # power of both windows
    jobs = [block_power(phase, out / f"{phase}.saif", scopes[phase], args, netlists, out, libraries)
            for phase in benches]
    figures = {}
    for phase, result in zip(benches, run_all(jobs, args.threads)):
        log = out / f"power_{phase}.log"
        text = result.stdout + result.stderr
        if result.returncode != 0 or "POWER section end" not in text:
            fail(f"OpenSTA stopped on the {phase} run ({log})")
        if re.search(r"^Error", text, re.M):
            fail(f"OpenSTA reported errors on the {phase} run ({log})")
        groups, parasitics, share = parse_power(phase, text, log)
        copies = instance_rows(text, "copies")
        macros = instance_rows(text, "macros")
        if not copies or len(copies) != COPIES or macros is None:
            fail(f"no power of the {COPIES} copies in {log}")
        per_copy = [copies[name] - sum(value for path, value in macros.items() if path.startswith(name + "/"))
                    for name in sorted(copies)]
        figures[phase] = (groups, parasitics, share, per_copy)

    # standard cells by level, all on the one supply
    rows = {phase: cell_rows(groups) for phase, (groups, _, _, _) in figures.items()}
    print(f"IDLE_POWER {'run':<6} {'supply':<6} {'cells mW':>9} {'leakage mW':>11} {'clock mW':>9} "
          f"{'top mW':>8} {'copies mW':>10} {'copy min':>9} {'copy max':>9} {'annotated':>10}")
    for phase, (total, leakage, clock) in rows.items():
        per_copy = figures[phase][3]
        print(f"IDLE_POWER {phase:<6} {SUPPLY:<6} {total * 1e3:>9.4f} {leakage * 1e3:>11.4f} {clock * 1e3:>9.4f} "
              f"{(total - sum(per_copy)) * 1e3:>8.4f} {sum(per_copy) * 1e3:>10.4f} {min(per_copy) * 1e3:>9.4f} "
              f"{max(per_copy) * 1e3:>9.4f} {100 * figures[phase][2]:>9.1f}%")
    print(f"IDLE_POWER run time {time.time() - started:.0f} s")
    note = f"whole block, SS, parasitics {figures['load'][1]}, on {args.top_netlist} with {args.part_netlist}"
    judge(rows, note, gate_failures(gate_nets, toggles["idle"], toggles["load"]))


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power at most 15% of full load, at SS")
    parser.add_argument("--odb", help="placed or final database of the partition")
    parser.add_argument("--netlist", help="netlist of the partition, when no database is given")
    parser.add_argument("--top", default="skc_part")
    parser.add_argument("--spef", help="extracted parasitics at SS")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/skc_part.func.sdc"))
    parser.add_argument("--edit", help="sed script applied to the netlists before the runs (netlist input only)")
    parser.add_argument("--window", type=int, default=800, help="measured cycles of each run of the partition")
    parser.add_argument("--top-netlist", help="sign-off netlist of skc_top, for the whole block")
    parser.add_argument("--part-netlist", help="sign-off netlist of skc_part inside it")
    parser.add_argument("--top-spef", help="parasitics of skc_top at SS")
    parser.add_argument("--part-spef", help="parasitics of skc_part at SS, read into every copy")
    parser.add_argument("--idle-window", type=int, default=2000, help="idle cycles of the whole block")
    parser.add_argument("--load-window", type=int, default=0, help="workload cycles, 0 for the whole test")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/own/idle_power")
    args = parser.parse_args()

    # The whole block's gate-level builds take the better part of an hour,
    # so they are kept and Verilator skips them while their inputs are
    # unchanged.
    out = (ROOT / args.out).resolve()
    block = bool(args.top_netlist or args.part_netlist)
    kept = {"obj_idle", "obj_load", "cells.v"} if block else set()
    if out.is_dir():
        for path in out.iterdir():
            if path.name not in kept:
                shutil.rmtree(path) if path.is_dir() and not path.is_symlink() else path.unlink()
    out.mkdir(parents=True, exist_ok=True)

    libraries = kit.cell_libraries("SS") + kit.macro_libraries()
    if kit.missing(libraries):
        fail(f"kit Liberty missing: {kit.missing(libraries)[0]}")
    if block:
        if args.odb or args.netlist:
            fail("the whole block takes --top-netlist and --part-netlist, not --odb or --netlist")
        block_mode(args, out, libraries)
    else:
        if bool(args.odb) == bool(args.netlist):
            fail("give exactly one of --odb and --netlist")
        part_mode(args, out, libraries)


if __name__ == "__main__":
    main()
