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

# Every gate must be shut from the 300th idle cycle after traffic or reset.
# The partition's idle window opens 50 cycles after its 256-cycle SRAM sweep,
# and the block's at BLOCK_IDLE_START cycles after reset.
BLOCK_IDLE_START = 600
CLOCK_GATE = re.compile(r"^\s*(ICGx\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
GATE_OUTPUT = re.compile(r"\.GCLK\(\s*(\\\S+|[\w\[\]]+)\s*\)")

# netlist syntax as OpenROAD writes it
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?"
                         r"((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PIN_START = re.compile(r"(?:^|,)\s*\.\w+\(")
BUS_ITEM = re.compile(r"\\\S+\s|1'b[01]|[\w\[\]]+")
CONSTANT = re.compile(r"1'b([01])")
KIT_PRIMITIVE = re.compile(r"^\s*(altos_\w+)\s*\((.*?)\);\n", re.M)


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


def write_if_changed(path, text):
    """An unchanged file keeps its date."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


def cell_models(out):
    prepared = out / "cells.prepared.v"
    result = run([sys.executable, str(ROOT / "scripts/sim/cells.py"), str(prepared)], out / "cells.log")
    if result.returncode != 0:
        fail("cell models could not be prepared (cells.log)")
    return write_if_changed(out / "cells.v", prepared.read_text())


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


def gate_failures(gates, idle, load, no_load=()):
    """Lines for gates that clock in the idle window or stay shut under load.

    gates maps a gate to its GCLK net, and idle and load map nets to their
    toggle counts in each window. Gates under a prefix in no_load are not
    judged in the load window."""
    failures = []
    for gate in sorted(gate for gate in gates if gate.startswith(tuple(no_load)) if no_load):
        print(f"IDLE_POWER gates: {gate} not judged under load, its side has no traffic in the workload")
    for gate, net in sorted(gates.items()):
        if net not in idle or net not in load:
            failures.append(f"clock gate {gate}: no activity of its GCLK net {net} in the "
                            + ("idle" if net not in idle else "load") + " window")
            continue
        if idle[net] != 0:
            failures.append(f"clock gate {gate}: GCLK ({net}) toggled {idle[net]} times in the idle window")
        if load[net] == 0 and not (no_load and gate.startswith(tuple(no_load))):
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
# Whole block, the top and its copies
# -----------------------------------------------------------------------------
# A trace of the flat block makes Verilator write code for every net of every
# copy, about 400 MB of C++ whose build was stopped after an hour. The copy is
# built instead as a hierarchical block, compiled once for its eight
# instances. Verilator traces nothing inside such a block, so each netlist
# module carries its own probe, a DPI call that counts the toggles and the
# time high of every net.

COUNTER = r"""
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <map>
#include <string>
#include <vector>
#include "svdpi.h"
#include "verilated.h"

// Several evaluations can fall in one time step, so a sample is held until
// time moves on and only the settled value of each step is counted.
struct Probe {
  std::string scope;
  int nets = 0;
  int words = 0;
  bool first = true;
  uint64_t pending_time = 0;
  std::vector<uint32_t> pending, settled;
  std::vector<uint64_t> toggles, high, since;
};

static std::map<svScope, Probe> probes;
static bool closed = false;

static void commit(Probe& probe) {
  if (probe.first) {
    probe.settled = probe.pending;
    probe.first = false;
    return;
  }
  for (int word = 0; word < probe.words; word++) {
    uint32_t changed = probe.pending[word] ^ probe.settled[word];
    while (changed) {
      int bit = __builtin_ctz(changed);
      int net = word * 32 + bit;
      changed &= changed - 1;
      if ((probe.settled[word] >> bit) & 1) probe.high[net] += probe.pending_time - probe.since[net];
      probe.since[net] = probe.pending_time;
      probe.toggles[net]++;
    }
  }
  probe.settled = probe.pending;
}

static void sample(int nets, const svBitVecVal* values) {
  svScope scope = svGetScope();
  Probe& probe = probes[scope];
  uint64_t now = Verilated::threadContextp()->time();
  if (probe.nets == 0) {
    probe.scope = svGetNameFromScope(scope);
    probe.nets = nets;
    probe.words = (nets + 31) / 32;
    probe.pending.assign(values, values + probe.words);
    probe.settled = probe.pending;
    probe.toggles.assign(nets, 0);
    probe.high.assign(nets, 0);
    probe.since.assign(nets, 0);
    probe.pending_time = now;
    return;
  }
  if (now != probe.pending_time) {
    commit(probe);
    probe.pending_time = now;
  }
  std::memcpy(probe.pending.data(), values, probe.words * sizeof(uint32_t));
}

extern "C" void activity_close() {
  if (closed) return;
  closed = true;
  const char* argument = Verilated::commandArgsPlusMatch("activity=");
  if (!argument || !*argument) return;
  FILE* dump = std::fopen(argument + std::strlen("+activity="), "w");
  if (!dump) return;
  uint64_t now = Verilated::threadContextp()->time();
  std::fprintf(dump, "DURATION %llu\n", (unsigned long long)now);
  for (auto& entry : probes) {
    Probe& probe = entry.second;
    commit(probe);
    std::fprintf(dump, "SCOPE %s %d\n", probe.scope.c_str(), probe.nets);
    for (int net = 0; net < probe.nets; net++) {
      uint64_t high = probe.high[net];
      if ((probe.settled[net / 32] >> (net % 32)) & 1) high += now - probe.since[net];
      std::fprintf(dump, "%llu %llu\n", (unsigned long long)probe.toggles[net], (unsigned long long)high);
    }
  }
  std::fprintf(dump, "END\n");
  std::fclose(dump);
}
"""


def kit_primitive(found):
    """A kit flop or latch primitive as an always block of its state."""
    kind = found[1]
    pins = [pin.strip() for pin in found[2].split(",")]
    state = f"{pins[0]}_state"
    if kind == "altos_dff":
        body = f"always @(posedge {pins[2]}) {state} <= {pins[3]};"
    elif kind == "altos_dff_sr_0":
        body = (f"always @(posedge {pins[2]} or posedge {pins[4]} or posedge {pins[5]})\n"
                f"\t\tif ({pins[5]}) {state} <= 1'b0; else if ({pins[4]}) {state} <= 1'b1; else {state} <= {pins[3]};")
    elif kind == "altos_latch":
        body = f"always_latch if ({pins[2]}) {state} = {pins[3]};"
    else:
        return found[0]
    return f"\treg {state};\n\t{body}\n\tassign {pins[0]} = {state};\n"


def cycle_models(out):
    """Kit cell models for Verilator, two-state and without timing checks.

    The kit's flops and latches are table primitives with X handling, which
    Verilator expands into several conditions for every edge. They become
    plain always blocks, and the gates that feed only timing checks are
    dropped."""
    text = cell_models(out).read_text()
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule\b)", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*altos_\w+_err\s*\(.*?\);\n", "", text, flags=re.M)
    text = KIT_PRIMITIVE.sub(kit_primitive, text)
    left = sorted(set(KIT_PRIMITIVE.findall(text)))
    if left:
        fail(f"kit primitive {left[0][0]} has no model for Verilator")
    return write_if_changed(out / "cycle_cells.v", text)


def read_design(netlist, module):
    """Nets in probe order, ports and cells of one module of a netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    end = text.find("\nendmodule", start.end()) if start else -1
    if end < 0:
        fail(f"no module {module} in {netlist}")
    body = text[start.end():end]

    nets = []
    references = []
    ports = set()
    known = set()
    for kind, high, low, names in DECLARATION.findall(body):
        for name in re.split(r"\s*,\s*", names.strip()):
            if not high:
                bits = [None]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = range(int(low), int(high) + step, step)
            for bit in bits:
                key = plain(name) + ("" if bit is None else f"[{bit}]")
                if key in known:
                    fail(f"net {key} is declared twice in {netlist}")
                known.add(key)
                nets.append(key)
                references.append((f"{name} " if name.startswith("\\") else name) + ("" if bit is None else f"[{bit}]"))
                if kind != "wire":
                    ports.add(key)

    cells = []
    for master, instance, pins in INSTANCE.findall(body):
        connections = []
        found = CONNECTION.findall(pins)
        if len(found) != len(PIN_START.findall(pins)):
            fail(f"unparsed connection of {plain(instance)} in {netlist}")
        for pin, net in found:
            if not net:
                continue
            if net.startswith("{"):
                items = BUS_ITEM.findall(net[1:-1])
                pairs = [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]
            else:
                pairs = [(pin, net)]
            for name, item in pairs:
                item = plain(item)
                if item not in known and not CONSTANT.fullmatch(item):
                    fail(f"{plain(instance)} pin {name} is on {item}, which is not a net of {module}")
                connections.append((name, item))
        cells.append((master, plain(instance), connections))
    if not cells:
        fail(f"no cells in {module} of {netlist}")
    return {"text": text, "end": end, "nets": nets, "position": {net: index for index, net in enumerate(nets)},
            "references": references, "ports": ports, "cells": cells}


def probe_netlist(design, module, out):
    """The netlist with a probe that reports every net of each instance."""
    width = len(design["nets"])
    # Every net goes on its own line, since Verilator's preprocessor stops
    # at 40,000 tokens on one line.
    values = ",\n".join(f"    {reference}" for reference in reversed(design["references"]))
    probe = ("\n\n  // activity probe\n"
             f"  import \"DPI-C\" context function void activity_sample_{module}(input bit [{width - 1}:0] values);\n"
             "  import \"DPI-C\" context function void activity_close();\n"
             f"  wire [{width - 1}:0] activity_values;\n"
             f"  assign activity_values = {{\n{values}}};\n"
             f"  always @(activity_values) activity_sample_{module}(activity_values);\n"
             "  final activity_close();")
    text = design["text"]
    return write_if_changed(out / f"{module}.probed.v", text[:design["end"]] + probe + text[design["end"]:])


def read_activity(path):
    """Duration and {scope: [(toggles, time high)]} of one probe dump."""
    scopes = {}
    with open(path) as dump:
        head = dump.readline().split()
        if len(head) != 2 or head[0] != "DURATION":
            raise ValueError(f"no duration in {path}")
        for line in dump:
            fields = line.split()
            if fields == ["END"]:
                return int(head[1]), scopes
            if len(fields) != 3 or fields[0] != "SCOPE":
                raise ValueError(f"unparsed line in {path}: {line.strip()[:80]}")
            rows = []
            for _ in range(int(fields[2])):
                toggles, high = dump.readline().split()
                rows.append((int(toggles), int(high)))
            scopes[fields[1]] = rows
    raise ValueError(f"{path} ends without its END line")


def activity_window(before, after, bench):
    """{instance path: [(toggles, time high)]} between the ends of two runs."""
    start, first = read_activity(before)
    stop, second = read_activity(after)
    if sorted(first) != sorted(second):
        raise ValueError("the runs report different instances")
    duration = stop - start
    if duration <= 0:
        raise ValueError("the window has no length")
    window = {}
    for scope, rows in second.items():
        if scope != bench and not scope.startswith(bench + "."):
            raise ValueError(f"instance {scope} is outside {bench}")
        counts = [(toggles - toggles_before, high - high_before)
                  for (toggles_before, high_before), (toggles, high) in zip(first[scope], rows, strict=True)]
        if any(toggles < 0 or not 0 <= high <= duration for toggles, high in counts):
            raise ValueError(f"{scope} counts back")
        # a hierarchical block names its own scope after the module
        path = scope[len(bench) + 1:].removesuffix(".skc_part").replace(".", "/")
        if path in window:
            raise ValueError(f"instance {path} is reported twice")
        window[path] = counts
    return duration, window


def without_slashes(netlist, spef, out):
    """Copies of the top's netlist and parasitics with no slash inside a name.

    The top keeps flattened names with a slash (g_ks_in[0].u_ks_in/_000_),
    and OpenSTA's SAIF reader takes no slash in a name, escaped or not. Each
    such slash becomes a dot in both files, which changes no connection."""
    text = Path(netlist).read_text()
    names = set(re.findall(r"\\\S+", text))
    renamed = re.sub(r"\\\S+", lambda found: found[0].replace("/", "."), text)
    if len(set(re.findall(r"\\\S+", renamed))) != len(names):
        fail(f"names of {netlist} collide once their slashes become dots")
    lines = []
    with open(spef) as parasitics:
        for line in parasitics:
            if "/" in line and not line.startswith("*DIVIDER"):
                if not re.match(r"\*\d+ \S+$", line.strip()):
                    fail(f"{spef} has a slash outside its name map: {line.strip()[:80]}")
                line = line.replace("/", "\\.")
            lines.append(line)
    return (write_if_changed(out / "skc_top.renamed.v", renamed),
            write_if_changed(out / "skc_top.renamed.spef", "".join(lines)))


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, scope, duration, window, designs):
    """SAIF of the window, one entry for every pin of every leaf cell."""
    top, part = designs
    copies = [instance for master, instance, _ in top["cells"] if master == "skc_part"]
    if len(copies) != COPIES or sorted(window) != sorted([""] + copies):
        raise ValueError(f"{len(window)} instances counted, expected skc_top and {COPIES} copies")

    def row(name, toggles, high):
        return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    def level(saif, design, counts, depth):
        values = dict(zip(design["nets"], counts, strict=True))
        pad = " " * depth
        saif.write(f"{pad}(NET\n")
        for net in design["nets"]:
            if net in design["ports"]:
                saif.write(f"{pad} {row(net, *values[net])}\n")
        saif.write(f"{pad})\n")
        for master, instance, connections in design["cells"]:
            if master == "skc_part":
                continue
            saif.write(f"{pad}(INSTANCE {saif_name(instance)}\n{pad} (NET\n")
            for pin, net in connections:
                constant = CONSTANT.fullmatch(net)
                toggles, high = (0, duration * int(constant[1])) if constant else values[net]
                saif.write(f"{pad}  {row(pin, toggles, high)}\n")
            saif.write(f"{pad} )\n{pad})\n")

    names = scope.split("/")
    with open(path, "w") as saif:
        saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
                   f"(DURATION {duration})\n")
        for depth, name in enumerate(names):
            saif.write(f"{' ' * depth}(INSTANCE {saif_name(name)}\n")
        depth = len(names)
        level(saif, top, window[""], depth)
        for copy in copies:
            saif.write(f"{' ' * depth}(INSTANCE {saif_name(copy)}\n")
            level(saif, part, window[copy], depth + 1)
            saif.write(f"{' ' * depth})\n")
        for depth in reversed(range(len(names))):
            saif.write(f"{' ' * depth})\n")
        saif.write(")\n")


def block_power(phase, saif, scope, args, netlists, spef, out, libraries):
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(str(path) for path in libraries),
        "POWER_SDC": str(ROOT / "constraints/skc_top.func.sdc"),
        "POWER_NETLIST": str(netlists[0]),
        "POWER_PART_NETLIST": str(netlists[1]),
        "POWER_TOP": "skc_top",
        "POWER_SPEF": str(spef),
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
    netlists[0], spef = without_slashes(netlists[0], Path(args.top_spef).resolve(), out)

    # probed netlists and their builds
    designs = (read_design(netlists[0], "skc_top"), read_design(netlists[1], "skc_part"))
    probed = [probe_netlist(design, module, out) for design, module in zip(designs, ("skc_top", "skc_part"))]
    counter = COUNTER + "".join(
        f'extern "C" void activity_sample_{module}(const svBitVecVal* values) {{ sample({len(design["nets"])}, values); }}\n'
        for design, module in zip(designs, ("skc_top", "skc_part")))
    config = write_if_changed(out / "copies.vlt", '`verilator_config\nhier_block -module "skc_part"\n')
    sources = ([str(config)] + [str(ROOT / name) for name in MODELS] + [str(cycle_models(out))]
               + [str(path) for path in reversed(probed)] + [str(write_if_changed(out / "activity.cpp", counter))])
    width = max(65536, *(len(design["nets"]) for design in designs))
    benches = {
        "idle": ("top_idle_tb", ["scripts/sim/top_idle_tb.sv"]),
        "load": ("top_load_tb", ["tb/skc_bench_pkg.sv", "tb/skc_tb.sv", "scripts/sim/top_load_tb.sv"]),
    }
    # Code built without optimization compiled in 60% of the default's time
    # on one copy, and the simulations still take under two minutes. The
    # bench includes its tests by a path from the repository.
    jobs = []
    for phase, (top, files) in benches.items():
        jobs.append((["verilator", "--binary", "--timing", "--hierarchical", "--timescale", "1ns/1ps",
                      "--max-num-width", str(width),
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                      "-j", str(max(1, args.threads // 2)), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                      f"-I{ROOT}", "--top-module", top, "--Mdir", str(out / f"obj_{phase}"), "-o", "bench"]
                     + sources + files, out / f"build_{phase}.log", None, ROOT))
    for phase, result in zip(benches, run_all(jobs, args.threads)):
        if result.returncode != 0 or not (out / f"obj_{phase}/bench").is_file():
            fail(f"Verilator could not build the {phase} bench (build_{phase}.log)")
    built = time.time()

    # Each activity window is the difference between a run to its end and
    # a run stopped at its start, since the probes count from time zero.
    plusargs = {"idle": [f"+start={BLOCK_IDLE_START}", f"+window={args.idle_window}"],
                "load": [f"+window={args.load_window}", "+test=workload"]}
    jobs = []
    for phase in benches:
        for part in ("before", "after"):
            extra = ["+before"] if part == "before" else []
            jobs.append(([str(out / f"obj_{phase}/bench"), f"+activity={out / f'{phase}_{part}.act'}"]
                         + plusargs[phase] + extra, out / f"sim_{phase}_{part}.log", None))
    results = run_all(jobs, args.threads)
    scopes = {"idle": "top_idle_tb/dut", "load": "top_load_tb/bench/dut"}
    windows = {}
    for index, phase in enumerate(benches):
        cycles = {}
        for part, result in zip(("before", "after"), results[2 * index:2 * index + 2]):
            text = result.stdout + result.stderr
            marks = re.findall(r"^POWER (start|stop) at cycle (\d+)", text, re.M)
            verdict = "BENCH PASS" if phase == "load" and args.load_window == 0 else "POWER PASS"
            if result.returncode != 0 or len(marks) != 2 or not (out / f"{phase}_{part}.act").is_file() \
                    or (part == "after" and verdict not in text.splitlines()):
                fail(f"the {phase} simulation ({part}) did not finish (sim_{phase}_{part}.log)")
            cycles[part] = [int(value) for _, value in marks]
        if cycles["before"][1] != cycles["after"][0]:
            fail(f"the {phase} runs disagree on the start of the window")
        start, stop = cycles["after"]
        figures = re.findall(r"^FIGURE (\w+) (\d+)", results[2 * index + 1].stdout, re.M)
        print(f"IDLE_POWER {phase} window: cycles {start} to {stop} ({stop - start} cycles)"
              + "".join(f", {name} {value}" for name, value in figures))
        try:
            duration, window = activity_window(out / f"{phase}_before.act", out / f"{phase}_after.act",
                                               scopes[phase].replace("/", "."))
            write_saif(out / f"{phase}.saif", scopes[phase], duration, window, designs)
        except (ValueError, OSError) as error:
            fail(f"{phase} activity window: {error}")
        windows[phase] = window
    simulated = time.time()

    # every gate of the top and of each copy
    copies = sorted(name for name in windows["idle"] if name)
    gate_nets = {name: ("", net) for name, net in clock_gates(netlists[0]).items()}
    for name, net in clock_gates(netlists[1]).items():
        for copy in copies:
            gate_nets[f"{copy}/{name}"] = (copy, net)
    toggles = {}
    for phase, window in windows.items():
        counts = {}
        for copy, net in gate_nets.values():
            design = designs[1] if copy else designs[0]
            if net in design["position"]:
                counts["/".join(filter(None, (copy, net)))] = window[copy][design["position"][net]][0]
        toggles[phase] = counts
    gate_paths = {name: "/".join(filter(None, path)) for name, path in gate_nets.items()}

    # power of both windows
    jobs = [block_power(phase, out / f"{phase}.saif", scopes[phase], args, netlists, spef, out, libraries)
            for phase in benches]
    figures = {}
    for phase, result in zip(benches, run_all(jobs, args.threads)):
        log = out / f"power_{phase}.log"
        text = result.stdout + result.stderr
        if result.returncode != 0 or "POWER section end" not in text:
            fail(f"OpenSTA stopped on the {phase} run ({log})")
        if re.search(r"^Error", text, re.M):
            fail(f"OpenSTA reported errors on the {phase} run ({log})")
        # An edited netlist leaves the parasitics of the pins it moved, so
        # those warnings are only counted then.
        misplaced = re.findall(r"^Warning.*\.spef", text, re.M)
        if misplaced and not args.edit:
            fail(f"OpenSTA could not place all parasitics on the {phase} run ({log})")
        if misplaced:
            print(f"IDLE_POWER {phase}: {len(misplaced)} parasitics warnings on the edited netlist ({log})")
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
    finished = time.time()
    print(f"IDLE_POWER run time {finished - started:.0f} s (builds {built - started:.0f} s, "
          f"simulations {simulated - built:.0f} s, power {finished - simulated:.0f} s)")
    note = f"whole block, SS, parasitics {figures['load'][1]}, on {args.top_netlist} with {args.part_netlist}"
    # The workload makes no AHB transfer, so the AHB side's gates open only in
    # reset. They are still judged shut through the idle window.
    judge(rows, note, gate_failures(gate_paths, toggles["idle"], toggles["load"], no_load=("u_ahb_if.", "u_ahb_cdc.", "u_ahb_if/", "u_ahb_cdc/")))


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

    # The whole block's generated sources are kept, and its two benches are
    # built afresh (150 s on ten threads). A kept hierarchical build, rebuilt
    # in place after the bench had changed, had 4,648 Verilator processes
    # running 25 minutes later and was stopped.
    out = (ROOT / args.out).resolve()
    block = bool(args.top_netlist or args.part_netlist)
    kept = {"cells.v", "cycle_cells.v", "skc_top.probed.v", "skc_part.probed.v",
            "activity.cpp", "copies.vlt", "skc_top.renamed.v", "skc_top.renamed.spef"} if block else set()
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
