#!/usr/bin/env python3
# =============================================================================
# eco_b_nets.py  Allow and override nets of each bank, by function
# =============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

BANKS = (0, 1)

# RTL inputs of lk_prot's allow term: access key, store, fetch override,
# storage key and fetch protection, then the override flag of revision B
ALLOW_INPUTS = [("p_request", bit) for bit in (39, 40, 41, 42, 43, 46)] + \
               [("p_key_byte", bit) for bit in (2, 3, 4, 5, 6)]
OVERRIDE = ("p_request", 45)


def fail(message):
    print(f"ECO_B_NETS FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def read_functions(folder):
    cells = {}
    paths = sorted(folder.glob("asap7sc7p5t_*_RVT_SS_*.lib*"))
    if not paths:
        fail(f"no RVT SS Liberty in {folder}")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    cells[cell] = {}
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell:
                    cells[cell][pin] = found[1]
    flavoured = {}
    for name, pins in cells.items():
        for flavour in ("R", "L", "SL"):
            flavoured[name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")] = pins
    return flavoured


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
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
                connections[pin] = net.strip().lstrip("\\")
        instances.append((master, name.lstrip("\\"), connections))
    return instances


def support(table, count):
    total = 0
    for index in range(count):
        pattern = sum(1 << vector for vector in range(1 << count) if vector >> index & 1)
        high = table & pattern
        low = (table & ~pattern) << (1 << index)
        total += (low & pattern) != high
    return total


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    parser = argparse.ArgumentParser(description="nets of the revision B override in each bank")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="allow term to look for; B includes the override")
    args = parser.parse_args()

    functions = read_functions(Path(args.liberty))
    instances = read_netlist(args.netlist)

    # QN nets of the P registers
    registers = {}
    for master, name, pins in instances:
        found = re.match(r"g_bank\[(\d)\]\.u_pipe\.(p_request|p_key_byte)\[(\d+)\]$", register_name(name))
        if found and "QN" in pins:
            registers[(int(found[1]), found[2], int(found[3]))] = (name, pins["QN"])

    # combinational cells with their output pin and function
    drivers = {}
    loads = {}
    readers = {}
    for master, name, pins in instances:
        cell = functions.get(master)
        if cell is None:
            continue
        outputs = [pin for pin in cell if pin in pins]
        if len(outputs) != 1:
            continue
        output = outputs[0]
        inputs, code = compile_function(cell[output])
        if any(pin not in pins for pin in inputs):
            continue
        drivers[pins[output]] = (name, master, [pins[pin] for pin in inputs], inputs, code)
        for pin in inputs:
            loads.setdefault(pins[pin], []).append(f"{name}/{pin}")
            readers.setdefault(pins[pin], []).append(pins[output])

    lines = []
    for bank in BANKS:
        sources = [(bank,) + key for key in ALLOW_INPUTS]
        if args.revision == "B":
            sources.append((bank,) + OVERRIDE)
        missing = [f"{kind}[{bit}]" for _, kind, bit in sources if (bank, kind, bit) not in registers]
        if missing or (bank,) + OVERRIDE not in registers:
            fail(f"bank {bank}: registers not found: {' '.join(missing) or 'p_request[45]'}")

        # truth tables over the QN nets, one bit a pattern
        width = 1 << len(sources)
        full = (1 << width) - 1
        value = {}
        for index, key in enumerate(sources):
            pattern = 0
            for vector in range(width):
                if vector >> index & 1:
                    pattern |= 1 << vector
            value[registers[key][1]] = pattern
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

        # the allow term for every polarity of the QN nets
        truth = []
        for vector in range(width):
            bits = [vector >> index & 1 for index in range(len(sources))]
            access_key = bits[0] | bits[1] << 1 | bits[2] << 2 | bits[3] << 3
            store, fetch_override, fetch_protect = bits[4], bits[5], bits[6]
            key = bits[7] | bits[8] << 1 | bits[9] << 2 | bits[10] << 3
            allow = access_key == 0 or access_key == key or (not store and (not fetch_protect or fetch_override))
            if args.revision == "B":
                allow = allow or (bits[11] and key == 9)
            truth.append("1" if allow else "0")
        allows = {}
        for polarity in range(width):
            flip = polarity ^ (width - 1)
            table = int("".join(truth[vector ^ flip] for vector in reversed(range(width))), 2)
            allows.setdefault(table, []).append(polarity)

        found = {}
        for net, table in value.items():
            if table in allows:
                found[net] = allows[table]
        if not found:
            fail(f"bank {bank}: no single net carries the allow term")
        polarities = {tuple(item) for item in found.values()}
        if len(polarities) != 1 or len(next(iter(polarities))) != 1:
            fail(f"bank {bank}: the allow nets leave the register polarity open")
        polarity = polarities.pop()[0]

        # the first allow net: one not driven from another allow net
        roots = [net for net in found if not any(item in found for item in drivers[net][2])]
        if len(roots) != 1:
            fail(f"bank {bank}: {len(roots)} separate allow nets ({' '.join(sorted(roots))})")
        root = roots[0]

        # Synthesis may also read terms inside the allow cone elsewhere, for
        # example (access_key == 0 | access_key == key) for allow AND store.
        # Such a cell is moved onto the new allow net, or onto its complement,
        # when that leaves its revision A function as it is, and the change
        # stops otherwise.
        cone = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in cone or net not in drivers or net not in value:
                continue
            cone.add(net)
            stack.extend(drivers[net][2])
        internal = {net for net in cone - {root} if support(value[net], len(sources)) > 1}
        side_uses = {}
        for net in internal:
            for output in readers.get(net, []):
                if output not in cone:
                    side_uses[output] = drivers[output]
        moved = []
        complemented = []
        for output, (name, master, nets, inputs, code) in sorted(side_uses.items()):
            # other inputs are traced back a few levels, and what lies beyond
            # becomes a free variable
            leaves = []
            stack = [(item, 0) for item in nets]
            seen = set()
            while stack:
                net, depth = stack.pop()
                if net in value or net in seen:
                    continue
                seen.add(net)
                if net in drivers and drivers[net][2] and depth < 6:
                    stack.extend((item, depth + 1) for item in drivers[net][2])
                elif net not in leaves:
                    leaves.append(net)
            if len(leaves) > 8:
                fail(f"bank {bank}: {name} reads the allow cone through {len(leaves)} other signals")
            blocks = 1 << len(leaves)
            mask = (1 << (width * blocks)) - 1
            tables = {}
            for index, net in enumerate(leaves):
                tables[net] = sum(((1 << width) - 1) << (width * block) for block in range(blocks) if block >> index & 1)

            def table_of(net):
                if net not in tables:
                    if net in value:
                        tables[net] = sum(value[net] << (width * block) for block in range(blocks))
                    else:
                        cell = drivers[net]
                        tables[net] = eval(cell[4], {}, dict(zip(cell[3], [table_of(item) for item in cell[2]]))) & mask
                return tables[net]

            before = eval(code, {}, dict(zip(inputs, [table_of(item) for item in nets]))) & mask
            after = eval(code, {}, dict(zip(inputs, [table_of(root) if item in internal else table_of(item)
                                                     for item in nets]))) & mask
            complement = eval(code, {}, dict(zip(inputs, [mask ^ table_of(root) if item in internal
                                                          else table_of(item) for item in nets]))) & mask
            pins = [f"{name} {pin}" for pin, item in zip(inputs, nets) if item in internal]
            if before == after:
                moved += pins
            elif before == complement:
                complemented += pins
            else:
                fail(f"bank {bank}: {name} ({master}) reads the allow cone but is no function of allow")

        # An inverted QN (the register's own value on QN) would need an
        # inverter in front of the spare gates, which the cell table lacks.
        inverted = [f"{kind}[{bit}]" for index, (_, kind, bit) in enumerate(sources) if polarity >> index & 1]
        if inverted:
            fail(f"bank {bank}: QN carries the value itself on {' '.join(inverted)}")

        print(f"eco_b_nets: bank {bank} allow {root} from {drivers[root][0]} ({drivers[root][1]}), "
              f"{len(loads.get(root, []))} loads, {len(found)} nets equal to allow")
        lines.append(f"dict set eco_nets {bank} allow {{{root}}}")
        lines.append(f"dict set eco_nets {bank} allow_driver {{{drivers[root][0]}}}")
        lines.append(f"dict set eco_nets {bank} side_uses {{{' '.join('{' + item + '}' for item in moved)}}}")
        lines.append(f"dict set eco_nets {bank} side_uses_complement {{{' '.join('{' + item + '}' for item in complemented)}}}")
        print(f"eco_b_nets: bank {bank} allow read inside its cone by {len(moved)} pins: {', '.join(moved) or 'none'}")
        print(f"eco_b_nets: bank {bank} complement of allow read inside its cone by {len(complemented)} pins: "
              f"{', '.join(complemented) or 'none'}")
        for label, key in (("spo", OVERRIDE), ("key6", ("p_key_byte", 6)), ("key5", ("p_key_byte", 5)),
                           ("key4", ("p_key_byte", 4)), ("key3", ("p_key_byte", 3))):
            name, net = registers[(bank,) + key]
            print(f"eco_b_nets: bank {bank} {label} QN {net} of {name}")
            lines.append(f"dict set eco_nets {bank} {label} {{{net}}}")
            lines.append(f"dict set eco_nets {bank} {label}_register {{{name}}}")

    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
