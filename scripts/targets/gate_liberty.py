#!/usr/bin/env python3
# =============================================================================
# gate_liberty.py  Clock gates' Liberty for timing under case analysis
# =============================================================================
# The kit's ICG cells give their rising CLK to GCLK delay only in the
# unconditional arc, beside two conditional falling arcs. OpenSTA disables the
# unconditional arc once case analysis makes one of the conditions true (SE or
# ENA held at 1, as in scan shift), and every register behind the gate is left
# without a rising clock. The run-time copy written here leaves the
# conditional arcs out, so the unconditional arc carries both edges in every
# mode. Its falling delay differs from theirs by under 0.2 ps.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"GATE_LIBERTY FAIL: {message}")
    sys.exit(1)


def group_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"unbalanced group from line {start + 1}")


def strip_gate(lines, start, end):
    """Lines start..end of one gate cell without the GCLK pin's conditional arcs."""
    kept = []
    removed = 0
    in_gclk = False
    index = start
    while index <= end:
        line = lines[index]
        if re.match(r"^\s*pin\s*\(\s*\"?GCLK\"?\s*\)", line):
            in_gclk = True
            gclk_end = group_end(lines, index)
        if in_gclk and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            close = group_end(lines, index)
            if any(re.match(r"^\s*when\s*:", text) for text in lines[index:close + 1]):
                removed += 1
                index = close + 1
                continue
        if in_gclk and index == gclk_end:
            in_gclk = False
        kept.append(line)
        index += 1
    return kept, removed


def rewrite(source, target):
    lines = kit.read_text(source).splitlines(keepends=True)
    out = []
    gates = {}
    index = 0
    while index < len(lines):
        match = CELL.match(lines[index])
        if match and GATE.match(match[1]):
            end = group_end(lines, index)
            kept, removed = strip_gate(lines, index, end)
            gates[match[1]] = removed
            out.extend(kept)
            index = end + 1
            continue
        out.append(lines[index])
        index += 1
    target.write_text("".join(out))
    return gates


def main():
    parser = argparse.ArgumentParser(description="kit SEQ Liberty with the clock gates' conditional arcs left out")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in kit.cell_libraries(args.corner):
        if not Path(source).is_file():
            fail(f"kit Liberty missing: {source}")
        if "_SEQ_" not in Path(source).name:
            continue
        target = out / Path(source).name.removesuffix(".gz")
        gates = rewrite(source, target)
        if not gates:
            fail(f"no clock gate in {source}")
        wrong = {name: count for name, count in gates.items() if count != 2}
        if wrong:
            fail(f"{target.name}: expected two conditional GCLK arcs a gate, found {wrong}")
        print(f"GATE_LIBERTY {target.name}: {len(gates)} gates, {2 * len(gates)} conditional arcs left out")
    print(f"GATE_LIBERTY PASS: {args.corner} copies in {out}")


if __name__ == "__main__":
    main()
