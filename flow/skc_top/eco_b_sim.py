#!/usr/bin/env python3
# =============================================================================
# eco_b_sim.py  Sticky parity bit nets checked against the RTL in Icarus
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP_RTL = ["skc_top.sv", "ks_in.sv", "ks_arb.sv", "kc_bcast.sv", "kc_ack.sv", "kc_commit.sv", "ahb_if.sv",
           "ahb_cdc.sv", "regs.sv", "rst_sync.sv", "rst_pipe.sv", "clk_gate.sv", "sync_2ff.sv"]
TIMEOUT_S = 1200

# RTL expression of each label in the nets file
SIGNALS = {
    "perr_valid": "rtl.u_regs.perr_valid",
    **{f"perr_flags{bit}": f"rtl.u_regs.perr_flags[{bit}]" for bit in range(8)},
    "access":     "rtl.u_regs.access",
    "write":      "rtl.u_regs.write",
    "write_bit":  "rtl.u_regs.write_bit",
    "address0":   "rtl.u_regs.address[0]",
    "select":     "(rtl.u_regs.address[9:2] == 8'd0 && rtl.u_regs.address[1])",
    "rst_n":      "rtl.u_regs.rst_n",
    "read_bit":   "rtl.u_regs.read_data[0]",
}

# After the change, the spare flop's QN and the new read bit against the
# patched RTL
SIGNALS_B = {
    "kperr":    "rtl.u_regs.status_kperr",
    "read_bit": "rtl.u_regs.read_data[0]",
}

# The copies are replaced on both sides by one model whose outputs follow a
# random sequence of their own, changed on the bench's falling edge, so that
# acknowledgements with kack_perr arrive without a real parity fault.
COPY_MODEL = """
module skc_part (
  input  logic clk, rst_n,
  input  logic lk0_req_valid, output logic lk0_req_ready, input logic [47:0] lk0_req,
  output logic lk0_rsp_valid, output logic [9:0] lk0_rsp,
  input  logic lk1_req_valid, output logic lk1_req_ready, input logic [47:0] lk1_req,
  output logic lk1_rsp_valid, output logic [9:0] lk1_rsp,
  output logic miss_valid, input logic miss_ready, output logic [46:0] miss,
  input  logic fill_valid, output logic fill_ready, input logic [45:0] fill,
  input  logic kcb_valid, input logic [45:0] kcb_data, input logic kcb_commit,
  output logic kack, output logic kack_perr,
  input  logic scan_en, test_mode, input logic [3:0] scan_in, output logic [3:0] scan_out
);
  string  path;
  integer state;
  logic [31:0] word;
  initial begin
    path = $sformatf("%m");
    state = 17 + path[path.len() - 1] - "0";
    {lk0_req_ready, lk0_rsp_valid, lk0_rsp, lk1_req_ready, lk1_rsp_valid, lk1_rsp} = '0;
    {miss_valid, miss, fill_ready, kack, kack_perr, scan_out} = '0;
  end
  always @(negedge eco_b_sim_tb.clk) begin
    word = $random(state);
    kack          = word[2:0] != 3'd0;
    kack_perr     = word[4:3] == 2'd0;
    lk0_req_ready = word[5];
    lk1_req_ready = word[6];
    fill_ready    = word[7];
    lk0_rsp_valid = word[8];
    lk1_rsp_valid = word[9];
    miss_valid    = word[10];
    lk0_rsp       = word[20:11];
    lk1_rsp       = word[30:21];
    miss          = {word[15:0], word[31:1]};
    scan_out      = word[3:0];
  end
endmodule
"""


def fail(message):
    print(f"ECO_B_SIM FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}: not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT_S} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def read_ports(text):
    start = text.index("module skc_top")
    body = text[text.index(");", start) + 2:]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, (width or "").strip(), name.strip()))
    return ports


# A database name with escaped brackets or a hierarchy separator is an
# escaped identifier in the netlist.
def verilog_reference(name):
    if re.fullmatch(r"\w+(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def testbench(ports, nets, signals, cycles, seed):
    lines = ["`timescale 1ns/1ps", "module eco_b_sim_tb;", "  logic clk = 1'b0;", "  logic hclk = 1'b0;",
             "  integer cycle = 0;", "  always #0.625 clk = ~clk;",
             "  initial begin #0.3; forever #1.25 hclk = ~hclk; end"]
    inputs = [(width, name) for direction, width, name in ports if direction == "input" and name not in ("clk", "hclk")]
    for width, name in inputs:
        lines.append(f"  logic {width} {name} = '0;")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} rtl_{name}, gate_{name};")
    for module, label in (("skc_top", "rtl"), ("skc_top_netlist", "gate")):
        connections = [".clk(clk)", ".hclk(hclk)"]
        for direction, width, name in ports:
            if name in ("clk", "hclk"):
                continue
            connections.append(f".{name}({label}_{name})" if direction == "output" else f".{name}({name})")
        lines.append(f"  {module} {label} (" + ", ".join(connections) + ");")

    order = [(label, net) for label in signals for net in nets[label]]
    count = len(order)
    lines += [f"  integer seed = {seed};",
              f"  integer same [0:{count - 1}];", f"  integer inverse [0:{count - 1}];",
              f"  integer high [0:{count - 1}];", f"  integer low [0:{count - 1}];",
              "  task automatic compare(input integer index, input logic reference, input logic value);",
              "    if (!$isunknown(reference) && !$isunknown(value)) begin",
              "      if (value === reference) same[index] = same[index] + 1; else inverse[index] = inverse[index] + 1;",
              "      if (reference) high[index] = high[index] + 1; else low[index] = low[index] + 1;",
              "    end",
              "  endtask"]

    # stimulus on the falling edge, compare just before it
    lines += ["  initial begin",
              f"    for (int index = 0; index < {count}; index++) begin",
              "      same[index] = 0; inverse[index] = 0; high[index] = 0; low[index] = 0;",
              "    end",
              "    void'($urandom(seed));",
              f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clk);"]
    for index, (label, net) in enumerate(order):
        lines.append(f"      compare({index}, {signals[label]}, gate.{verilog_reference(net)});")
    for width, name in inputs:
        bits = int(width[1:].split(":")[0]) + 1 if width else 1
        if name in ("rst_n", "hrst_n"):
            lines.append(f"      {name} = cycle >= 8;")
        elif name in ("scan_en", "test_mode"):
            lines.append(f"      {name} = '0;")
        elif name == "ahb_addr":
            # word addresses 0 to 3 mostly, so that every register is read and written
            lines.append("      ahb_addr = ($urandom % 8) != 0 ? {6'd0, 2'($urandom), 2'd0} : 12'($urandom);")
        elif name == "ahb_size":
            lines.append("      ahb_size = ($urandom % 8) != 0 ? 3'b010 : 3'($urandom);")
        elif name.endswith("_valid") or name.endswith("_ready") or name in ("ahb_sel", "ahb_write"):
            lines.append(f"      {name} = ($urandom % 4) != 0;")
        else:
            words = ", ".join("$urandom" for _ in range((bits + 31) // 32))
            lines.append(f"      {name} = {{{words}}};")
    lines.append("    end")
    for index, (label, net) in enumerate(order):
        lines.append(f"    $display(\"compare {label} {net.replace(chr(92), chr(92) * 2)} same=%0d inverse=%0d "
                     f"high=%0d low=%0d\", same[{index}], inverse[{index}], high[{index}], low[{index}]);")
    lines += ["    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n", order


def main():
    parser = argparse.ArgumentParser(description="sticky parity bit nets of the top against the RTL, by random simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True, help="Tcl file written by eco_b_nets.py")
    parser.add_argument("--rtl", default=str(ROOT), help="tree whose rtl/ the netlist was built from")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="A: the nets found, B: the sticky bit and read bit after the change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    signals = SIGNALS if args.revision == "A" else SIGNALS_B
    nets = {}
    for label, value in re.findall(r"^dict set eco_nets (\w+) \{(.*)\}$", Path(args.nets).read_text(), re.M):
        nets[label] = re.findall(r"\{([^{}]+)\}", value) or [value]
    missing = [label for label in signals if label not in nets]
    if missing:
        fail(f"{' '.join(missing)} missing from {args.nets}")

    text = Path(args.netlist).read_text()
    if not re.search(r"\bmodule skc_top\b", text):
        fail(f"{args.netlist} holds no module skc_top")
    netlist = out / "netlist.v"
    netlist.write_text(re.sub(r"\bmodule skc_top\b", "module skc_top_netlist", text, count=1))
    ports = read_ports(text)

    cells = out / "cells.v"
    result = run([sys.executable, str(ROOT / "scripts/sim/cells.py"), str(cells)], out / "cells.log")
    if result.returncode != 0:
        fail(f"cell models: {(result.stdout + result.stderr).strip()}")

    source, order = testbench(ports, nets, signals, args.cycles, args.seed)
    bench = out / "eco_b_sim_tb.sv"
    bench.write_text(source)
    (out / "copy_model.sv").write_text(COPY_MODEL)

    rtl = [str(Path(args.rtl) / "rtl" / name) for name in TOP_RTL]
    program = out / "eco_b_sim.vvp"
    result = run(["iverilog", "-g2012", "-o", str(program), "-s", "eco_b_sim_tb", str(bench), str(out / "copy_model.sv")]
                 + rtl + [str(netlist), str(cells)], out / "build.log")
    if result.returncode != 0 or not program.exists():
        fail(f"Icarus could not build the simulation ({out / 'build.log'})")
    result = run(["vvp", "-n", str(program)], out / "run.log")
    found = {}
    for label, net, *values in re.findall(r"^compare (\w+) (\S+) same=(\d+) inverse=(\d+) high=(\d+) low=(\d+)$",
                                          result.stdout, re.M):
        found[(label, net)] = [int(value) for value in values]
    if len(found) != len(order):
        fail(f"the run printed {len(found)} of {len(order)} comparisons ({out / 'run.log'})")

    # every net must follow its RTL signal exactly, and the signal must have
    # been seen at both values
    bad = 0
    for label in signals:
        verdicts = []
        for net in nets[label]:
            same, inverse, high, low = found[(label, net)]
            ok = inverse == 0 and high > 0 and low > 0
            bad += not ok
            if not ok or net == nets[label][0]:
                verdicts.append(f"{net} agrees {same}, disagrees {inverse}, RTL high {high} low {low}: "
                                f"{'ok' if ok else 'FAIL'}")
        others = len(nets[label]) - 1
        print(f"eco_b_sim: {label:11} {'; '.join(verdicts)}" + (f" (and {others} more nets)" if others else ""))
    if bad:
        fail(f"{bad} nets do not follow the RTL")
    print(f"eco_b_sim: {len(found)} nets follow the RTL over {args.cycles} cycles")


if __name__ == "__main__":
    main()
