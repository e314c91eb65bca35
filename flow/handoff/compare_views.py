#!/usr/bin/env python3
# =============================================================================
# compare_views.py  Hand-off timing views against netlist timing
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import kit  # noqa: E402

REVISIONS = ["A", "B"]
LEVELS = ["skc_part", "skc_top"]
CORNERS = ["SS", "FF"]
COPIES = 8
TIMEOUT_S = 1800

# Optimism beyond the tolerance fails. Both sides are timed alike, so a view
# differs from its netlist only where a Liberty arc cannot follow the layout:
# write_timing_model lumps each output net into the pin's capacitance and
# leaves its resistance out. Behind the output buffers that RC delay stays
# near 1 ps, and on the scan outputs, which the last flop of each chain
# drives across the copy and, at the top, along the top's wires, it reaches
# about 4 ps at SS (3.8 ps on T13E). The top's views are written from both
# levels timed flat, as the copy's are from its own netlist, so the same
# tolerance serves both. Written with the copies as views, whose checks are
# scalars at a 0 ps data slew and whose clock arcs assume a sharp edge at the
# copy's clock pin, the top's views were up to 12.6 ps optimistic on the
# functional pins at SS (T13E, run R2).
TOLERANCE_PS = {"skc_part": 5.0, "skc_top": 5.0}

# Pessimism is listed, and fails only beyond 30 ps, the largest derate that a
# view carries in its checks (5% of about 250 ps of insertion and 300 ps of
# data path at SS). A larger excess means that the view counts a latency or a
# derate twice, which would cost the chip more than the top's setup margin.
PESSIMISM_PS = 30.0

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LIBERTY_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
CHECKS = {"setup_rising", "hold_rising"}
DELAYS = {"rising_edge"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class Problem(Exception):
    pass


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty of a view
# -----------------------------------------------------------------------------
def parse_liberty(path):
    """Group tree of a Liberty file as OpenSTA writes it: (kind, name, attributes, children)."""
    root = ("file", "", {}, [])
    stack = [root]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        group = LIBERTY_GROUP.match(line)
        if group:
            node = (group[1], group[2], {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif line.strip() == "}":
            if len(stack) == 1:
                raise Problem(f"{path} line {number}: unbalanced brace")
            stack.pop()
        elif LIBERTY_COMPLEX.match(line):
            found = LIBERTY_COMPLEX.match(line)
            stack[-1][2][found[1]] = [float(value) for value in re.findall(r"[-+0-9.eE]+", found[2])] \
                if found[1] in ("index_1", "index_2", "values") else found[2]
        elif LIBERTY_ATTRIBUTE.match(line):
            found = LIBERTY_ATTRIBUTE.match(line)
            stack[-1][2][found[1]] = found[2]
        else:
            raise Problem(f"{path} line {number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise Problem(f"{path}: {len(stack) - 1} groups not closed")
    return root


def walk(node, kind):
    for child in node[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def read_view(path, cell_name, edits):
    """The view after any edits, as (file, {port: (direction, width or None)}, timed pins)."""
    text = Path(path).read_text()
    for edit in edits:
        result = subprocess.run(["sed", "-E", "-f", str(edit)], input=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise Problem(f"sed {edit}: {result.stderr.strip()}")
        text = result.stdout
    path = Path(path)
    path.write_text(text)
    root = parse_liberty(path)
    cells = [node for node in walk(root, "cell") if node[1] == cell_name]
    if len(cells) != 1:
        raise Problem(f"{path}: {len(cells)} cells named {cell_name}")
    widths = {node[1]: int(node[2].get("bit_width", 0)) for node in walk(root, "type")}
    ports = {}
    timed = set()
    for group in cells[0][3]:
        if group[0] == "bus":
            width = widths.get(group[2].get("bus_type"))
            if not width:
                raise Problem(f"{path}: bus {group[1]} has no type with a width")
            ports[group[1]] = (group[2].get("direction"), width)
            pins = [node for node in group[3] if node[0] == "pin"]
        elif group[0] == "pin":
            ports[group[1]] = (group[2].get("direction"), None)
            pins = [group]
        else:
            continue
        for pin in pins:
            for timing in walk(pin, "timing"):
                kind = timing[2].get("timing_type")
                if kind not in CHECKS and kind not in DELAYS and kind not in CLOCK_TREE:
                    raise Problem(f"{path}: {pin[1]}: timing type {kind} is not compared")
                timed.add(pin[1])
    if not ports or not timed:
        raise Problem(f"{path}: no timed pins in {cell_name}")
    # Supply pins carry no arcs and stay out of the wrapper.
    ports = {name: entry for name, entry in ports.items()
             if entry[1] or name in timed or any(name == pin.split("[")[0] for pin in timed)}
    return path, ports, timed


def write_wrapper(path, cell_name, ports):
    """One instance of the view with every timed pin on a port of the same name."""
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        if direction not in ("input", "output"):
            raise Problem(f"view pin {name} has direction {direction}")
        declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    Path(path).write_text(f"module {cell_name}_view ({', '.join(sorted(ports))});\n" + "\n".join(declarations) +
                          f"\n  {cell_name} u_view (\n{connections});\nendmodule\n")


# -----------------------------------------------------------------------------
# Conditions of each level, read from its SDC and views script
# -----------------------------------------------------------------------------
def level_conditions(level, corner):
    sdc = (ROOT / f"constraints/{level}.sdc").read_text()
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", sdc, re.M)
    derates = re.findall(r"^(?:set sram_cells .*|set_timing_derate .*)$", sdc, re.M)
    periods = dict(re.findall(r"set (clock_period|fabric_period) (\d+)", sdc))
    exceptions = re.findall(r"^set_(?:false_path|max_delay) .*\[get_ports [^\]]*\]\s*$", sdc, re.M)
    if not load or not derates or "clock_period" not in periods:
        raise Problem(f"constraints/{level}.sdc: load, derates or clock period not found")
    clocks = ["clk", periods["clock_period"]]
    if level == "skc_top":
        if "fabric_period" not in periods:
            raise Problem("constraints/skc_top.sdc: fabric period not found")
        clocks += ["hclk", periods["fabric_period"]]
    # Only the copy's view moves its checks by the clock transition at its pin.
    slew = 0.0
    if level == "skc_part":
        script = (ROOT / "flow/skc_part/views.tcl").read_text()
        found = re.search(r"set clock_slew \[dict get \{([^}]*)\} \$corner\]", script)
        table = dict(re.findall(r"(\w+) ([\d.]+)", found[1])) if found else {}
        if corner not in table:
            raise Problem(f"flow/skc_part/views.tcl: no clock transition at {corner}")
        slew = float(table[corner])
    return {"load": float(load[1]), "derates": "\n".join(derates), "clocks": " ".join(clocks),
            "exceptions": "\n".join(exceptions), "slew": slew}


# -----------------------------------------------------------------------------
# One sta session, of the netlist or of the view
# -----------------------------------------------------------------------------
def session(job, side, out):
    level, revision, corner = job["level"], job["revision"], job["corner"]
    name = f"{revision}_{level}_{corner}_{side}"
    conditions = level_conditions(level, corner)
    libraries = kit.cell_libraries(corner) + kit.macro_libraries()
    if kit.missing(libraries):
        raise Problem(f"kit Liberty missing: {kit.missing(libraries)[0]}")
    table = out / f"{name}.tsv"
    env = dict(os.environ)
    env.update({
        "VIEWS_LIBS": " ".join(str(path) for path in libraries),
        "VIEWS_LEVEL": level,
        "VIEWS_CLOCKS": conditions["clocks"],
        "VIEWS_LOAD": str(conditions["load"]),
        "VIEWS_CLOCK_SLEW": str(conditions["slew"]),
        "VIEWS_DERATES": conditions["derates"],
        "VIEWS_EXCEPTIONS": conditions["exceptions"],
        "VIEWS_TABLE": str(table),
    })
    if side == "view":
        env.update({"VIEWS_VIEW": str(job["view_copy"]), "VIEWS_EARLY_VIEW": str(job["early_copy"]),
                    "VIEWS_WRAPPER": str(job["wrapper"])})
    else:
        aliases = re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", Path(job["part_netlist"]).read_text(), re.M)
        env.update({"VIEWS_PART_NETLIST": str(job["part_netlist"]), "VIEWS_PART_SPEF": str(job["part_spef"]),
                    "VIEWS_PORT_ALIASES": " ".join(alias for alias in aliases if not alias.startswith("1'b")),
                    "VIEWS_TOP_NETLIST": str(job.get("top_netlist", "")), "VIEWS_TOP_SPEF": str(job.get("top_spef", "")),
                    "VIEWS_COPIES": str(COPIES)})
    log = out / f"{name}.log"
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "flow/handoff/compare_views.tcl")],
                                capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        raise Problem("cannot run sta: not installed")
    except subprocess.TimeoutExpired:
        raise Problem(f"sta timed out after {TIMEOUT_S} s on {name}")
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or "views: table written" not in text:
        raise Problem(f"sta stopped on {name} ({log})")
    errors = [line for line in text.splitlines()
              if re.match(r"^(Error|Warning[^:]*:.*(not found|no liberty))", line)]
    if errors:
        raise Problem(f"{name}: {errors[0]} ({log})")
    return read_table(table)


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Problem(f"{path}: table incomplete")
    timed = {"inputs": {}, "outputs": {}, "unclocked": [], "registers": None}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "registers" and len(fields) == 3:
            timed["registers"] = (int(fields[1]), int(fields[2]))
        elif fields[0] == "unannotated" and len(fields) == 3:
            if int(fields[1]):
                raise Problem(f"{path}: {fields[1]} connected drivers without parasitics, first {fields[2]}")
            timed["annotated"] = True
        elif fields[0] == "boundary" and len(fields) == 2:
            timed["boundary"] = int(fields[1])
        elif fields[0] == "unclocked" and len(fields) == 2:
            timed["unclocked"].append(fields[1])
        elif fields[0] == "input" and len(fields) == 5:
            value = None if fields[4] == "none" else float(fields[4])
            timed["inputs"].setdefault(fields[1], {})[(fields[3], fields[2])] = value
        elif fields[0] == "output" and len(fields) == 7:
            value = None if fields[4] == "none" else float(fields[4])
            timed["outputs"].setdefault(fields[1], {})[(fields[3], fields[2])] = (value, fields[5], fields[6])
        else:
            raise Problem(f"{path}: unparsed line: {line}")
    if timed["registers"] is None or "annotated" not in timed:
        raise Problem(f"{path}: no register count or annotation line")
    return timed


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare(view, netlist):
    """Rows of (pin, quantity, edge, view, netlist, margin), the margin positive where the view is
    pessimistic, and the findings that fail without a number."""
    rows = []
    findings = []
    if netlist["registers"][1]:
        findings.append(("register clock pins without a clock arrival",
                         f"{netlist['registers'][1]} of {netlist['registers'][0]}, first {netlist['unclocked'][0]}"))
    for kind in ("inputs", "outputs"):
        for pin in sorted(set(view[kind]) - set(netlist[kind])):
            if any(value is not None and (kind == "inputs" or value[0] is not None)
                   for value in view[kind][pin].values()):
                findings.append((f"view {kind} with arcs that are no port of the netlist", pin))
        for pin, quantities in sorted(netlist[kind].items()):
            if pin not in view[kind]:
                if any((value if kind == "inputs" else value[0]) is not None for value in quantities.values()):
                    findings.append((f"timed netlist {kind} missing from the view", pin))
                continue
            for key, timed in sorted(quantities.items()):
                claimed = view[kind][pin].get(key, None if kind == "inputs" else (None, None, None))
                if kind == "outputs":
                    claimed_clock, timed_clock = claimed[1], timed[1]
                    claimed, timed = claimed[0], timed[0]
                quantity, edge = key
                if timed is None and claimed is None:
                    continue
                if claimed is None:
                    findings.append(("arcs that the netlist times and the view lacks",
                                     f"{pin} {quantity} {edge} {timed:.1f} ps"))
                    continue
                if timed is None:
                    rows.append((pin, quantity, edge, claimed, None, None))
                    continue
                if kind == "outputs" and claimed_clock != timed_clock:
                    findings.append(("outputs launched by another clock in the view",
                                     f"{pin} {quantity} {edge} {claimed_clock} against {timed_clock}"))
                    continue
                margin = timed - claimed if quantity == "early" else claimed - timed
                rows.append((pin, quantity, edge, claimed, timed, margin))
    return rows, findings


def main():
    parser = argparse.ArgumentParser(description="hand-off timing views against netlist timing of the same level")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder with A and B")
    parser.add_argument("--revision", action="append", choices=REVISIONS, help="only these, which never passes")
    parser.add_argument("--level", action="append", choices=LEVELS, help="only these, which never passes")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="only these, which never passes")
    parser.add_argument("--edit", action="append", default=[], help="sed script applied to every late view read")
    parser.add_argument("--edit-early", action="append", default=[], help="sed script applied to every early view read")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at a time, one thread each")
    parser.add_argument("--out", default="build/own/views")
    args = parser.parse_args()

    revisions = [item for item in REVISIONS if item in (args.revision or REVISIONS)]
    levels = [item for item in LEVELS if item in (args.level or LEVELS)]
    corners = [item for item in CORNERS if item in (args.corner or CORNERS)]
    if not 1 <= args.jobs <= 4:
        fail("--jobs must lie between 1 and 4")
    out = (ROOT / args.out).resolve() if not Path(args.out).is_absolute() else Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    handoff = Path(args.handoff) if Path(args.handoff).is_absolute() else ROOT / args.handoff

    # inputs
    jobs = []
    absent = []
    for revision in revisions:
        part = handoff / revision / "skc_part"
        top = handoff / revision / "skc_top"
        for level in levels:
            for corner in corners:
                job = {"level": level, "revision": revision, "corner": corner,
                       "view": handoff / revision / level / f"{level}_{corner}.lib",
                       "early_view": handoff / revision / level / f"{level}_{corner}_early.lib",
                       "part_netlist": part / "skc_part.v", "part_spef": part / "skc_part.spef"}
                if level == "skc_top":
                    job.update(top_netlist=top / "skc_top.v", top_spef=top / "skc_top.spef")
                needed = [job[key] for key in ("view", "early_view", "part_netlist", "part_spef", "top_netlist", "top_spef")
                          if key in job]
                absent += [str(path) for path in needed if not path.is_file()]
                jobs.append(job)
    edits = [Path(edit) for edit in args.edit]
    early_edits = [Path(edit) for edit in args.edit_early]
    absent += [str(edit) for edit in edits + early_edits if not edit.is_file()]
    if absent:
        fail(f"not run, inputs missing: {', '.join(sorted(set(absent)))}")

    # views, copied and edited at run time, each in a wrapper of its own
    try:
        for job in jobs:
            job["view_copy"], ports, _ = read_view(shutil.copyfile(job["view"], out / f"{job['revision']}_{job['view'].name}"),
                                                   job["level"], edits)
            early = out / f"{job['revision']}_{job['early_view'].name}"
            job["early_copy"], early_ports, _ = read_view(shutil.copyfile(job["early_view"], early), job["level"], early_edits)
            if early_ports != ports:
                raise Problem(f"{job['early_view']}: pins differ from those of {job['view'].name}")
            job["wrapper"] = out / f"{job['revision']}_{job['level']}_{job['corner']}_view.v"
            write_wrapper(job["wrapper"], job["level"], ports)
    except Problem as problem:
        fail(str(problem))

    # the top's netlist sessions first, as the longest
    results = {}
    problems = []
    sessions = [(job, side) for side in ("netlist", "view") for job in jobs]
    sessions.sort(key=lambda item: (item[1] != "netlist", item[0]["level"] != "skc_top"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, job, side, out): (job, side) for job, side in sessions}
        for future in concurrent.futures.as_completed(futures):
            job, side = futures[future]
            try:
                results[id(job), side] = future.result()
            except Problem as problem:
                problems.append(str(problem))
    if problems:
        fail("; ".join(problems))

    # table
    print(f"VIEWS {'rev':<3} {'level':<8} {'corner':<6} {'group':<20} {'pins':>4} {'setup ps':>9} {'hold ps':>9} "
          f"{'late ps':>9} {'early ps':>9}")
    summary = []
    failures = []
    listed = out / "differences.tsv"
    with listed.open("w") as handle:
        handle.write("revision\tlevel\tcorner\tpin\tquantity\tedge\tview_ps\tnetlist_ps\tmargin_ps\n")
        for job in jobs:
            level, revision, corner = job["level"], job["revision"], job["corner"]
            rows, findings = compare(results[id(job), "view"], results[id(job), "netlist"])
            tolerance = TOLERANCE_PS[level]
            groups = {}
            for pin, quantity, edge, claimed, netlist, margin in rows:
                handle.write(f"{revision}\t{level}\t{corner}\t{pin}\t{quantity}\t{edge}\t{claimed:.2f}\t"
                             f"{'none' if netlist is None else f'{netlist:.2f}'}\t"
                             f"{'none' if margin is None else f'{margin:.2f}'}\n")
                cells = groups.setdefault(group_of(pin), {"pins": set()})
                cells["pins"].add(pin)
                if margin is None:
                    continue
                if quantity not in cells or margin < cells[quantity][0]:
                    cells[quantity] = (margin, pin, edge)
            for group, cells in sorted(groups.items()):
                shown = ["-" if quantity not in cells else f"{cells[quantity][0]:+.1f}"
                         for quantity in ("setup", "hold", "late", "early")]
                print(f"VIEWS {revision:<3} {level:<8} {corner:<6} {group:<20} {len(cells['pins']):>4} "
                      f"{shown[0]:>9} {shown[1]:>9} {shown[2]:>9} {shown[3]:>9}")

            measured = [row for row in rows if row[5] is not None]
            optimistic = [row for row in measured if row[5] < -tolerance]
            pessimistic = [row for row in measured if row[5] > PESSIMISM_PS]
            untimed = [row for row in rows if row[5] is None]
            worst = min(measured, key=lambda row: row[5]) if measured else None
            most = max(measured, key=lambda row: row[5]) if measured else None
            label = f"{revision} {level} {corner}"
            if worst is None:
                findings.append(("nothing compared", "no arc timed on both sides"))
            quantities = {}
            for row in measured:
                if row[1] not in quantities or row[5] < quantities[row[1]][5]:
                    quantities[row[1]] = row
            summary.append((label, worst, most, len(measured), len(optimistic), len(untimed),
                            results[id(job), "netlist"].get("boundary", 0), quantities))
            if optimistic:
                pin, quantity, edge = worst[:3]
                failures.append(f"{label}: {len(optimistic)} arcs optimistic beyond {tolerance:.0f} ps, worst "
                                f"{pin} {quantity} {edge} {worst[5]:+.1f} ps")
            if pessimistic:
                pin, quantity, edge = most[:3]
                failures.append(f"{label}: {len(pessimistic)} arcs pessimistic beyond {PESSIMISM_PS:.0f} ps, worst "
                                f"{pin} {quantity} {edge} {most[5]:+.1f} ps")
            kinds = {}
            for kind, example in findings:
                kinds.setdefault(kind, []).append(example)
            failures += [f"{label}: {len(examples)} {kind}, first {examples[0]}" for kind, examples in kinds.items()]

    print("VIEWS margin is the view's value less the netlist's for checks and late clock-to-output, and the "
          "netlist's less the view's for early clock-to-output; a negative margin is optimistic")
    for label, worst, most, count, optimistic, untimed, boundary, quantities in summary:
        if worst is None:
            print(f"VIEWS {label}: nothing compared")
            continue
        print(f"VIEWS {label}: worst " + ", ".join(
            f"{quantity} {row[5]:+.1f} ps ({row[0]} {row[2]})" for quantity, row in
            ((quantity, quantities[quantity]) for quantity in ("setup", "hold", "late", "early") if quantity in quantities)))
        print(f"VIEWS {label}: {count} arcs, worst {worst[5]:+.1f} ps ({worst[0]} {worst[1]} {worst[2]}), "
              f"most pessimistic {most[5]:+.1f} ps ({most[0]} {most[1]} {most[2]}), {optimistic} optimistic, "
              f"{untimed} view arcs with no netlist path, {boundary} pins of nets across a copy's boundary "
              f"left out of the parasitics count")

    print("VIEWS not compared: the clock pins with their insertion arcs, and the TT views, left out to keep "
          "the check near 20 minutes")
    scope = (revisions, levels, corners) != (REVISIONS, LEVELS, CORNERS)
    if scope:
        failures.append(f"only revision {', '.join(revisions)}, {', '.join(levels)} at {', '.join(corners)} compared")
    if edits or early_edits:
        failures.append(f"views edited by {', '.join(edit.name for edit in edits + early_edits)}")
    if failures:
        fail("; ".join(failures))
    print(f"VIEWS PASS: both levels and revisions at {' and '.join(CORNERS)} within "
          f"{TOLERANCE_PS['skc_part']:.0f} ps (copy) and {TOLERANCE_PS['skc_top']:.0f} ps (top) of netlist timing, "
          f"no arc more than {PESSIMISM_PS:.0f} ps pessimistic")


if __name__ == "__main__":
    main()
