#!/usr/bin/env python3
# =============================================================================
# identity.py  Delivered layout, abstract and netlist against sign-off's inputs
# =============================================================================

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import kit  # noqa: E402

REVISIONS = ["A", "B"]
LEVELS = ["skc_part", "skc_top"]
CONFIGS = {("A", "skc_part"): "skc_part", ("B", "skc_part"): "skc_part_b",
           ("A", "skc_top"): "skc_top", ("B", "skc_top"): "skc_top_b"}
# the top's configuration of the same revision names the copy's abstract
TOP_CONFIG = {"A": "skc_top", "B": "skc_top_b"}


class VerilogError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif constant or word or number or mark:
            yield constant or word or number or mark


class Netlist:
    """One module of a flat netlist: ports, instances and the net bit on each pin bit."""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = []
        words = list(tokens(Path(path).read_text()))
        self.words, self.at = words, 0
        found = False
        while self.at < len(words):
            if words[self.at] == "module":
                self.at += 1
                name = self.take()
                if name == top:
                    self.module()
                    found = True
                else:
                    self.skip_module()
            else:
                self.at += 1
        if not found:
            raise VerilogError(f"{path}: no module {top}")

    def take(self, expected=None):
        if self.at >= len(self.words):
            raise VerilogError(f"{self.path}: ends inside a statement")
        word = self.words[self.at]
        if expected is not None and word != expected:
            raise VerilogError(f"{self.path}: '{expected}' expected, found '{word}' (token {self.at})")
        self.at += 1
        return word

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def statement_end(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.words[self.at] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        self.statement_end()
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    self.widths[name] = bits
                    if word != "wire":
                        self.ports[name] = (word, bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise VerilogError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(word)

    def instance(self, master):
        if self.words[self.at] == "#":
            raise VerilogError(f"{self.path}: parameters on an instance of {master}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.words[self.at] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.words[self.at] != ")" else []
            self.take(")")
            if self.words[self.at] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise VerilogError(f"{self.path}: instance {name} twice")
        self.cells[name] = master
        self.pins[name] = pins

    def expression(self):
        """Net bits, most significant first."""
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in word:
            width, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        if self.at < len(self.words) and self.words[self.at] == "[":
            self.take("[")
            high = int(self.take())
            if self.words[self.at] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        bits = self.widths.get(word)
        if bits:
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        return [word]


def port_bits(netlist):
    bits = set()
    for name, (direction, width) in netlist.ports.items():
        if width is None:
            bits.add((name, direction))
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.update((f"{name}[{bit}]", direction) for bit in range(high, low + step, step))
    return bits


def canonical_nets(netlist):
    """Each net bit to one representative, assigns and ports merged."""
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        first, second = find(left), find(right)
        if first != second:
            # ports and constants name the group, so that both netlists agree
            if second in netlist.ports or second.split("[")[0] in netlist.ports or second.startswith("1'b"):
                first, second = second, first
            parent[second] = first
    return find


def compare_netlists(delivered, reference):
    """Phrases naming what differs after physical-only cells are set aside, and what was set aside."""
    differences = []
    if port_bits(delivered) != port_bits(reference):
        only = sorted(port_bits(delivered) ^ port_bits(reference))
        differences.append(f"{count(len(only), 'port bit')} not in both, first {only[0][0]}")

    aside = {}
    for side, netlist in (("delivered", delivered), ("sign-off", reference)):
        for name, master in netlist.cells.items():
            if kit.PHYSICAL.match(master):
                aside.setdefault(side, {}).setdefault(master.split("_ASAP7")[0], 0)
                aside[side][master.split("_ASAP7")[0]] += 1
    logic = {side: {name: master for name, master in netlist.cells.items() if not kit.PHYSICAL.match(master)}
             for side, netlist in (("delivered", delivered), ("sign-off", reference))}

    only_delivered = sorted(set(logic["delivered"]) - set(logic["sign-off"]))
    only_reference = sorted(set(logic["sign-off"]) - set(logic["delivered"]))
    if only_delivered:
        differences.append(f"{count(len(only_delivered), 'instance')} only in the delivered netlist, first {only_delivered[0]} "
                           f"({logic['delivered'][only_delivered[0]]})")
    if only_reference:
        differences.append(f"{count(len(only_reference), 'instance')} only in sign-off's, first {only_reference[0]} "
                           f"({logic['sign-off'][only_reference[0]]})")
    swapped = sorted(name for name in set(logic["delivered"]) & set(logic["sign-off"])
                     if logic["delivered"][name] != logic["sign-off"][name])
    if swapped:
        name = swapped[0]
        differences.append(f"{count(len(swapped), 'instance')} of another cell, first {name} "
                           f"({logic['delivered'][name]} delivered, {logic['sign-off'][name]} in sign-off's)")

    # Net bits map one to one, ports and constants onto themselves
    find_delivered, find_reference = canonical_nets(delivered), canonical_nets(reference)
    fixed = {bit for bit, _ in port_bits(delivered) | port_bits(reference)} | {"1'b0", "1'b1"}
    forward, backward = {}, {}
    rewired = []
    for name in sorted(set(logic["delivered"]) & set(logic["sign-off"])):
        mine, theirs = delivered.pins[name], reference.pins[name]
        for pin in sorted(set(mine) | set(theirs)):
            left = [find_delivered(bit) for bit in mine.get(pin, [])]
            right = [find_reference(bit) for bit in theirs.get(pin, [])]
            if len(left) != len(right):
                rewired.append(f"{name}/{pin}")
                continue
            for one, other in zip(left, right):
                if forward.setdefault(one, other) != other or backward.setdefault(other, one) != one \
                        or (one != other and (one in fixed or other in fixed)):
                    rewired.append(f"{name}/{pin}")
                    break
    if rewired:
        differences.append(f"{count(len(rewired), 'pin')} on other nets, first {rewired[0]}")
    renamed = sum(1 for one, other in forward.items() if one != other)
    return differences, aside, renamed


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
def lef_lines(path):
    """Statements of a LEF with comments and spacing set aside."""
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(" ".join(line.split()))
    return lines


def compare_lef(delivered, reference):
    if sha256(delivered) == sha256(reference):
        return None, "byte for byte"
    mine, theirs = lef_lines(delivered), lef_lines(reference)
    if mine == theirs:
        return None, "equal apart from comments and spacing"
    for index, (one, other) in enumerate(zip(mine, theirs)):
        if one != other:
            return f"statement {index + 1} differs ('{one}' delivered, '{other}' read)", None
    return f"{len(mine)} statements delivered against {len(theirs)} read", None


# -----------------------------------------------------------------------------
# Checks of one level and revision
# -----------------------------------------------------------------------------
def project_path(text):
    return (ROOT / text).resolve()


def manifest_sources(path):
    sources, sums = {}, {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^source (database|layout)\s+(\S+)$", line)
        if found:
            sources[found[1]] = Path(found[2]).resolve()
        found = re.match(r"^([0-9a-f]{64})\s+(\S+)$", line)
        if found:
            sums[found[2]] = found[1]
    return sources, sums


def main():
    parser = argparse.ArgumentParser(description="delivered GDS, LEF and netlists against what sign-off judged")
    parser.add_argument("--handoff", default="build/handoff", help="folder with <revision>/<level>/")
    parser.add_argument("--signoff", default="build/signoff", help="folder with sign-off's runs")
    parser.add_argument("--flow-lef", default="build/flow_part/views/skc_part.lef",
                        help="the copy's abstract that the top's flow reads")
    parser.add_argument("--revision", action="append", choices=REVISIONS, help="only these, which never passes")
    parser.add_argument("--level", action="append", choices=LEVELS, help="only these, which never passes")
    args = parser.parse_args()

    handoff = (ROOT / args.handoff).resolve()
    signoff = (ROOT / args.signoff).resolve()
    revisions = [value for value in REVISIONS if value in (args.revision or REVISIONS)]
    levels = [value for value in LEVELS if value in (args.level or LEVELS)]

    problems = []
    rows = []

    def record(name, item, verdict, note):
        rows.append((name, item, verdict, note))
        if verdict == "FAIL":
            problems.append(f"{name} {item}: {note}")
            print(f"IDENTITY FAIL: {name} {item}: {note}")

    for revision in revisions:
        for level in levels:
            config = CONFIGS[revision, level]
            name = f"{level} {revision}"
            folder = handoff / revision / level
            settings = tomllib.loads((ROOT / "signoff" / f"{config}.toml").read_text())
            files = settings.get("files", {})

            # layout
            gds, source = folder / f"{level}.gds", files.get("gds")
            if not gds.is_file() or source is None or not project_path(source).is_file():
                record(name, "gds", "FAIL", f"not compared, missing {gds if not gds.is_file() else source}")
            elif sha256(gds) != sha256(project_path(source)):
                record(name, "gds", "FAIL", f"differs from {source}, which signoff/{config}.toml names")
            else:
                record(name, "gds", "equal", f"byte for byte {source} (signoff/{config}.toml)")

            # sources and sums of the manifest
            manifest = folder / "manifest.txt"
            if not manifest.is_file():
                record(name, "manifest", "FAIL", f"no {manifest}")
            else:
                sources, sums = manifest_sources(manifest)
                wrong = [kind for kind, key in (("database", "odb"), ("layout", "gds"))
                         if key not in files or sources.get(kind) != project_path(files[key])]
                listed = {f"{level}{ending}" for ending in (".gds", ".lef", ".v", ".spef", "_SS.lib", "_TT.lib", "_FF.lib",
                                                             "_SS_early.lib", "_TT_early.lib", "_FF_early.lib",
                                                             ".func_SS.sdc", ".func_TT.sdc", ".func_FF.sdc",
                                                             ".shift_SS.sdc", ".shift_TT.sdc", ".shift_FF.sdc")}
                stale = [file for file, digest in sums.items()
                         if not (folder / file).is_file() or sha256(folder / file) != digest]
                if wrong:
                    record(name, "manifest", "FAIL", f"source {' and '.join(wrong)} not the one signoff/{config}.toml names")
                elif stale or set(sums) != listed:
                    record(name, "manifest", "FAIL", f"{len(stale)} sums that do not match the files, "
                                                     f"{len(listed - set(sums))} views not listed")
                else:
                    record(name, "manifest", "equal", f"sources as in signoff/{config}.toml, {len(sums)} sums match")

            # netlist
            netlist, final = folder / f"{level}.v", signoff / config / "layout/final.v"
            if not netlist.is_file() or not final.is_file():
                record(name, "netlist", "FAIL", f"not compared, missing {netlist if not netlist.is_file() else final}")
            else:
                try:
                    differences, aside, renamed = compare_netlists(Netlist(netlist, level), Netlist(final, level))
                except (VerilogError, ValueError, IndexError) as error:
                    record(name, "netlist", "FAIL", f"not compared, unparsed: {error}")
                else:
                    left_out = "; ".join(f"{side} {', '.join(f'{count} {master}' for master, count in sorted(cells.items()))}"
                                         for side, cells in sorted(aside.items())) or "no physical-only cell in either"
                    if differences:
                        record(name, "netlist", "FAIL", f"against {final}: {'; '.join(differences)}")
                    else:
                        record(name, "netlist", "equal",
                               f"same ports, cells and connections as {final}; set aside: {left_out}; "
                               f"{count(renamed, 'net')} named differently")

            # the copy's abstract, as the top's flow and sign-off read it
            if level == "skc_part":
                lef = folder / "skc_part.lef"
                top = tomllib.loads((ROOT / "signoff" / f"{TOP_CONFIG[revision]}.toml").read_text())
                macro = next((entry for entry in top.get("macro", []) if entry.get("name") == "skc_part"), {})
                readers = [(f"signoff/{TOP_CONFIG[revision]}.toml", macro.get("lef")), ("the top's flow", args.flow_lef)]
                for reader, path in readers:
                    if not lef.is_file() or path is None or not project_path(path).is_file():
                        record(name, "lef", "FAIL", f"not compared with {reader}'s, missing {lef if not lef.is_file() else path}")
                        continue
                    difference, how = compare_lef(lef, project_path(path))
                    if difference:
                        record(name, "lef", "FAIL", f"against {path} ({reader}): {difference}")
                    else:
                        record(name, "lef", "equal", f"{how} {path} ({reader})")
            else:
                record(name, "lef", "n/a", "the top's abstract is read by no sign-off run or flow here")

    print()
    print(f"{'level':<9} {'rev':<3} {'view':<8} {'result':<6} note")
    for name, item, verdict, note in rows:
        level, revision = name.split()
        print(f"{level:<9} {revision:<3} {item:<8} {verdict:<6} {note}")
    print()

    if problems:
        more = f" (and {len(problems) - 1} more above)" if len(problems) > 1 else ""
        print(f"IDENTITY FAIL: {problems[0]}{more}")
        sys.exit(1)
    if len(revisions) * len(levels) < 4:
        print(f"IDENTITY FAIL: partial run, {len(rows)} comparisons equal, "
              f"{4 - len(revisions) * len(levels)} of 4 level and revision pairs not compared")
        sys.exit(1)
    print(f"IDENTITY PASS: delivered GDS, netlists and the copy's LEF of both levels and revisions "
          f"equal what sign-off and the top's flow read")


if __name__ == "__main__":
    main()
