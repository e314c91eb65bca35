#!/usr/bin/env python3
# =============================================================================
# eco_b_nets.py  Sticky parity bit nets of the top, by function
# =============================================================================

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Liberty functions and their evaluation come from the partition's finder.
spec = importlib.util.spec_from_file_location("part_eco_b_nets", ROOT / "flow/skc_part/eco_b_nets.py")
part_nets = importlib.util.module_from_spec(spec)
spec.loader.exec_module(part_nets)

# registers whose QN nets the signals are computed from
REGISTERS = {
    "pv":    "u_kc_commit/perr_valid",
    **{f"f{bit}": f"u_kc_commit/perr_flags[{bit}]" for bit in range(8)},
    **{f"a{bit}": f"u_ahb_cdc/address[{bit}]" for bit in range(10)},
    "write": "u_ahb_cdc/write",
    "wbit":  "u_ahb_cdc/write_bit",
    "taken": "u_ahb_cdc/taken",
    "acked": "u_ahb_cdc/acked",
    "rst":   "u_rst_pipe/rst_n",
    "hold":  "u_regs/hold",
    "ks0":   "u_regs/kscount[0]",
}
READ_REGISTER = "u_ahb_cdc/response_data[0]"


def address(bits):
    return sum(bits[f"a{bit}"] << bit for bit in range(10))


# Signals in groups of registers small enough for full truth tables. Each
# function takes the registers' values, not their QN nets.
DOMAINS = [
    (["pv"] + [f"f{bit}" for bit in range(8)], {
        "perr_valid": lambda bits: bits["pv"],
        **{f"perr_flags{bit}": (lambda bits, bit=bit: bits[f"f{bit}"]) for bit in range(8)},
    }),
    ([f"a{bit}" for bit in range(10)] + ["write", "wbit", "taken", "acked"], {
        "access":    lambda bits: bits["taken"] & (1 - bits["acked"]),
        "write":     lambda bits: bits["write"],
        "write_bit": lambda bits: bits["wbit"],
        "address0":  lambda bits: bits["a0"],
        "select":    lambda bits: int(address(bits) >> 2 == 0 and bits["a1"] == 1),
    }),
    (["rst"], {
        "rst_n": lambda bits: bits["rst"],
    }),
]

# revision A read data bit 0: ID bit 0, CTRL.HOLD and KSCOUNT[0]
READ_SOURCES = [f"a{bit}" for bit in range(10)] + ["hold", "ks0"]


def read_bit(bits):
    word = address(bits)
    return int(word == 0 or (word == 1 and bits["hold"]) or (word == 3 and bits["ks0"]))


def fail(message):
    print(f"ECO_B_NETS FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist with the database's own names
# -----------------------------------------------------------------------------
# An escaped Verilog name keeps its brackets escaped in the database, while a
# plain bus bit does not.
def database_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if net:
                connections[pin] = database_name(net)
        instances.append((master, database_name(name), connections))
    return instances


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance).replace("\\[", "[").replace("\\]", "]")


def patterns(sources):
    width = 1 << len(sources)
    table = {}
    for index, key in enumerate(sources):
        table[key] = sum(1 << vector for vector in range(width) if vector >> index & 1)
    return width, table


def truth(sources, function):
    width = 1 << len(sources)
    table = 0
    for vector in range(width):
        bits = {key: vector >> index & 1 for index, key in enumerate(sources)}
        if function(bits):
            table |= 1 << vector
    return table


def main():
    parser = argparse.ArgumentParser(description="nets of the revision B sticky parity bit in the top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    args = parser.parse_args()

    functions = part_nets.read_functions(Path(args.liberty))
    instances = read_netlist(args.netlist)

    # QN nets of the named registers
    registers = {}
    read_register = None
    wanted = {name: key for key, name in REGISTERS.items()}
    for master, name, pins in instances:
        plain = register_name(name)
        if plain in wanted and "QN" in pins:
            if wanted[plain] in registers:
                fail(f"two registers named {plain}")
            registers[wanted[plain]] = (name, pins["QN"])
        if plain == READ_REGISTER and "D" in pins:
            read_register = (name, pins["D"], pins.get("QN"))
    missing = [REGISTERS[key] for key in REGISTERS if key not in registers]
    if missing:
        fail(f"registers not found: {' '.join(missing)}")
    if read_register is None:
        fail(f"register {READ_REGISTER} not found")

    # combinational cells with their output pin and function
    drivers = {}
    readers = {}
    for master, name, pins in instances:
        cell = functions.get(master)
        if cell is None:
            continue
        outputs = [pin for pin in cell if pin in pins]
        if len(outputs) != 1:
            continue
        output = outputs[0]
        inputs, code = part_nets.compile_function(cell[output])
        if any(pin not in pins for pin in inputs):
            continue
        drivers[pins[output]] = (name, master, [pins[pin] for pin in inputs], inputs, code)
        for pin in inputs:
            readers.setdefault(pins[pin], []).append(pins[output])

    # Every net that is a function of the domain's QN nets alone gets its
    # truth table. A QN net is taken to carry the register's complement,
    # which eco_b_sim.py checks against the RTL.
    def evaluate(sources):
        width, table = patterns(sources)
        full = (1 << width) - 1
        value = {}
        for key in sources:
            value[registers[key][1]] = full ^ table[key]
        for net, (name, master, nets, inputs, code) in drivers.items():
            if not nets:
                value[net] = full if eval(code, {}, {}) else 0
        pending = list(value)
        while pending:
            for net in readers.get(pending.pop(), []):
                name, master, nets, inputs, code = drivers[net]
                if net in value or any(item not in value for item in nets):
                    continue
                value[net] = eval(code, {}, dict(zip(inputs, [value[item] for item in nets]))) & full
                pending.append(net)
        return value

    lines = []
    for sources, signals in DOMAINS:
        value = evaluate(sources)
        for label, function in signals.items():
            table = truth(sources, function)
            found = sorted(net for net, item in value.items() if item == table)
            if not found:
                complement = [net for net, item in value.items() if item == table ^ ((1 << (1 << len(sources))) - 1)]
                fail(f"no net carries {label}" + (f" (its complement is on {' '.join(sorted(complement)[:4])})"
                                                  if complement else ""))
            print(f"eco_b_nets: {label:12} {len(found)} nets, first {found[0]}")
            lines.append(f"dict set eco_nets {label} {{{' '.join('{' + net + '}' for net in found)}}}")

    # The revision A read bit is the D net of response_data[0], and the new
    # bit goes between it and that pin only.
    value = evaluate(READ_SOURCES)
    name, net, _ = read_register
    if value.get(net) != truth(READ_SOURCES, read_bit):
        fail(f"D net {net} of {name} is not revision A's read data bit 0")
    print(f"eco_b_nets: read_bit     {net} on {name}/D")
    lines.append(f"dict set eco_nets read_bit {{{net}}}")
    lines.append(f"dict set eco_nets read_register {{{name}}}")

    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
