#!/usr/bin/env python3
# =============================================================================
# eco_b_sim.py  Override nets checked against the RTL in Icarus
# =============================================================================

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
TIMEOUT_S = 1200
POOL      = 8

# RTL signal of each net, and whether the net carries it inverted (QN)
SIGNALS = {
    "allow": ("u_prot.allow", False),
    "spo":   ("p_request[45]", True),
    "key6":  ("p_key_byte[6]", True),
    "key5":  ("p_key_byte[5]", True),
    "key4":  ("p_key_byte[4]", True),
    "key3":  ("p_key_byte[3]", True),
}


def fail(message):
    print(f"ECO_B_SIM FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}: not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT_S} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def read_ports(netlist):
    text = Path(netlist).read_text()
    header = text[:text.index(");", text.index("module skc_part")) + 2]
    body = text[len(header):]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, (width or "").strip(), name.strip()))
    return ports


def testbench(ports, nets, cycles, seed):
    lines = ["`timescale 1ns/1ps", "module eco_b_sim_tb;", "  logic clk = 1'b0;", "  always #0.625 clk = ~clk;"]
    inputs = [(width, name) for direction, width, name in ports if direction == "input" and name != "clk"]
    for width, name in inputs:
        lines.append(f"  logic {width} {name} = '0;")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} rtl_{name}, gate_{name};")

    for module, label in (("skc_part", "rtl"), ("skc_part_netlist", "gate")):
        connections = [".clk(clk)"]
        for direction, width, name in ports:
            if name == "clk":
                continue
            connections.append(f".{name}({label}_{name})" if direction == "output" else f".{name}({name})")
        lines.append(f"  {module} {label} (" + ", ".join(connections) + ");")

    lines.append(f"  integer seed = {seed};")
    lines.append(f"  logic [38:0] pool [0:{POOL - 1}];")
    generator = random.Random(seed)
    lines.append("  initial begin")
    for index in range(POOL):
        lines.append(f"    pool[{index}] = 39'h{generator.getrandbits(39):010x};")
    lines.append("  end")
    lines.append("  integer same [0:15];")
    lines.append("  integer inverse [0:15];")
    lines.append("  integer high [0:15];")
    lines.append("  integer low [0:15];")
    lines.append("  task automatic compare(input integer index, input logic reference, input logic value);")
    lines.append("    if (!$isunknown(reference) && !$isunknown(value)) begin")
    lines.append("      if (value === reference) same[index] = same[index] + 1; else inverse[index] = inverse[index] + 1;")
    lines.append("      if (reference) high[index] = high[index] + 1; else low[index] = low[index] + 1;")
    lines.append("    end")
    lines.append("  endtask")

    # stimulus on the falling edge, compare just before it
    lines.append("  initial begin")
    lines.append("    for (int index = 0; index < 16; index++) begin")
    lines.append("      same[index] = 0; inverse[index] = 0; high[index] = 0; low[index] = 0;")
    lines.append("    end")
    lines.append("    void'($urandom(seed));")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clk);")
    order = []
    for bank in sorted(nets):
        for label, (path, _) in SIGNALS.items():
            index = len(order)
            order.append((bank, label))
            lines.append(f"      compare({index}, rtl.g_bank[{bank}].u_pipe.{path}, gate.\\{nets[bank][label]} );")
    for width, name in inputs:
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        if name == "rst_n":
            lines.append("      rst_n = cycle >= 8;")
        elif name in ("lk0_req", "lk1_req", "fill"):
            # Frames come from a small pool, so that fills install them and
            # later lookups hit and read their key bytes.
            lines.append(f"      {name} = {{$urandom, pool[$urandom % {POOL}]}};")
        elif name in ("scan_en", "test_mode", "kcb_valid", "kcb_commit"):
            lines.append(f"      {name} = '0;")
        elif name.endswith("_valid") or name.endswith("_ready"):
            lines.append(f"      {name} = ($urandom % 4) != 0;")
        else:
            words = ", ".join("$urandom" for _ in range((bits + 31) // 32))
            lines.append(f"      {name} = {{{words}}};")
    lines.append("    end")
    for index, (bank, label) in enumerate(order):
        lines.append(f"    $display(\"compare {bank} {label} same=%0d inverse=%0d high=%0d low=%0d\", "
                     f"same[{index}], inverse[{index}], high[{index}], low[{index}]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", order


def main():
    parser = argparse.ArgumentParser(description="override nets of the netlist against the RTL, by random simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="Tcl file written by eco_b_nets.py")
    parser.add_argument("--rtl", default=str(ROOT), help="tree whose rtl/ the netlist was built from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    nets = {}
    for bank, label, value in re.findall(r"dict set eco_nets (\d) (\w+) \{([^}]*)\}", Path(args.nets).read_text()):
        nets.setdefault(int(bank), {})[label] = value
    for bank, found in nets.items():
        missing = [label for label in SIGNALS if label not in found]
        if missing:
            fail(f"bank {bank}: {' '.join(missing)} missing from {args.nets}")
    if not nets:
        fail(f"no nets in {args.nets}")

    # netlist under a name of its own beside the RTL
    text = Path(args.netlist).read_text()
    if "module skc_part " not in text and "module skc_part(" not in text:
        fail(f"{args.netlist} holds no module skc_part")
    netlist = out / "netlist.v"
    netlist.write_text(re.sub(r"\bmodule skc_part\b", "module skc_part_netlist", text, count=1))
    ports = read_ports(args.netlist)

    cells = out / "cells.v"
    result = run([sys.executable, str(ROOT / "scripts/sim/cells.py"), str(cells)], out / "cells.log")
    if result.returncode != 0:
        fail(f"cell models: {(result.stdout + result.stderr).strip()}")

    source, order = testbench(ports, nets, args.cycles, args.seed)
    bench = out / "eco_b_sim_tb.sv"
    bench.write_text(source)

    design = json.loads((ROOT / "designs/skc_part.json").read_text())
    rtl = [str(Path(args.rtl) / name) for name in design["files"]]
    program = out / "eco_b_sim.vvp"
    result = run(["iverilog", "-g2012", "-o", str(program), "-s", "eco_b_sim_tb", str(bench)]
                 + [str(ROOT / name) for name in MODELS] + rtl + [str(netlist), str(cells)], out / "build.log")
    if result.returncode != 0 or not program.exists():
        fail(f"Icarus could not build the simulation ({out / 'build.log'})")
    result = run(["vvp", "-n", str(program)], out / "run.log")
    found = {(int(bank), label): [int(value) for value in values]
             for bank, label, *values in re.findall(
                 r"^compare (\d) (\w+) same=(\d+) inverse=(\d+) high=(\d+) low=(\d+)$", result.stdout, re.M)}
    if len(found) != len(order):
        fail(f"the run printed {len(found)} of {len(order)} comparisons ({out / 'run.log'})")

    # every net must follow its RTL signal, with the expected polarity, and
    # the signal must have been seen at both values
    bad = 0
    for (bank, label), (same, inverse, high, low) in sorted(found.items()):
        inverted = SIGNALS[label][1]
        agree, disagree = (inverse, same) if inverted else (same, inverse)
        verdict = "ok" if disagree == 0 and high > 0 and low > 0 else "FAIL"
        bad += verdict != "ok"
        print(f"eco_b_sim: bank {bank} {label:5} {nets[bank][label]:24} {'QN' if inverted else 'net'} "
              f"agrees {agree}, disagrees {disagree}, RTL high {high} low {low}: {verdict}")
    if bad:
        fail(f"{bad} nets do not follow the RTL")
    print(f"eco_b_sim: {len(found)} nets follow the RTL over {args.cycles} cycles")


if __name__ == "__main__":
    main()
