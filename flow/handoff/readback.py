#!/usr/bin/env python3
# =============================================================================
# readback.py  Delivered views timed afresh against sign-off's slack
# =============================================================================

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/targets"))
import gate_liberty  # noqa: E402
import kit  # noqa: E402

REVISIONS = ["A", "B"]
LEVELS = ["skc_part", "skc_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CONFIGS = {("A", "skc_part"): "skc_part", ("B", "skc_part"): "skc_part_b",
           ("A", "skc_top"): "skc_top", ("B", "skc_top"): "skc_top_b"}

# Sign-off picks each port budget's reference register in a session of one
# corner, while the delivered SDC names one register for all three, which
# moves the worst slack by up to 0.8 ps on P9 (setup at TT). The delivered
# SPEF of P9 equals sign-off's own extraction apart from its header, and the
# top's revision B is read with its copy's revision B views where sign-off
# reads revision A's. 1.0 ps covers these and no real change of a view.
TOLERANCE_PS = 1.0

# Sign-off's on-chip variation, which the delivered SDC must carry
DERATE_GLOBAL = {"early": 0.95, "late": 1.05}
DERATE_SRAM = {("cell_delay", "early"): 0.90, ("cell_delay", "late"): 1.10, ("cell_check", "late"): 1.10}

TIMEOUT_S = 900
TECH_LEF = kit.PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [kit.PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in kit.FLAVOURS]
MACRO_LEFS = [kit.PLATFORM / f"lef/{name}.lef" for name in kit.MACROS]


def delivered(handoff, revision, level, corner, mode):
    """Files of one session: {role: path}."""
    folder = handoff / revision / level
    files = {"netlist": folder / f"{level}.v", "spef": folder / f"{level}.spef", "sdc": folder / f"{level}.{mode}_{corner}.sdc"}
    if level == "skc_top":
        copy = handoff / revision / "skc_part"
        files["copy_lef"] = copy / "skc_part.lef"
        files["copy_lib"] = copy / f"skc_part_{corner}.lib"
    return files


# -----------------------------------------------------------------------------
# Derates in the delivered SDC
# -----------------------------------------------------------------------------
def derate_problems(sdc):
    """What the SDC lacks of sign-off's derates, as a list of phrases."""
    found = {}
    for line in sdc.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")] \
            or ["cell_delay", "net_delay"]
        sides = [word[1:] for word in words if word in ("-early", "-late")] or ["early", "late"]
        value = next((float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)), None)
        cells = re.findall(r"\{?([\w/]+/(?:fakeram_256x64|fakeram7_256x32))\}?", line)
        targets = [cell.split("/")[-1] for cell in cells] if "get_lib_cells" in line else (["*"] if "[" not in line else [])
        for target in targets:
            for kind in kinds:
                for side in sides:
                    found[(target, kind, side)] = value
    missing = []
    for side, value in DERATE_GLOBAL.items():
        for kind in ("cell_delay", "net_delay"):
            if found.get(("*", kind, side)) != value:
                missing.append(f"{side} {kind} {value}")
    for macro in kit.MACROS:
        for (kind, side), value in DERATE_SRAM.items():
            if found.get((macro, kind, side)) != value:
                missing.append(f"{macro} {side} {kind} {value}")
    return missing


# -----------------------------------------------------------------------------
# Sign-off's figures
# -----------------------------------------------------------------------------
def signoff_slack(signoff, config, mode, corner):
    """Sign-off's worst setup and hold slack in ps, from the 'worst' rows of its
    timing table for the mode and corner, or a reason why not."""
    table = signoff / config / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        return None, f"no {table}"
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            try:
                slacks["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
            except ValueError:
                return None, f"unparsed row in {table}: {line}"
    if set(slacks) != {"setup", "hold"}:
        return None, f"{table} gives no worst setup and hold"
    return slacks, None


# -----------------------------------------------------------------------------
# One session
# -----------------------------------------------------------------------------
def parse(text):
    """Figures of a session's log, or a reason why it cannot be judged."""
    if "READBACK done" not in text:
        return None, "session stopped before its figures"
    result = {"problems": []}
    errors = re.findall(r"^\[ERROR [^\]]+\].*$|^Error:.*$", text, re.M)
    if errors:
        result["problems"].append(f"error: {errors[0]}")
    reading = text.split("READBACK phase parasitics", 1)[-1].split("READBACK phase timing", 1)[0]
    warnings = re.findall(r"^\[WARNING (?:STA|ORD|ODB)-\d+\].*$|^Warning:.*$", reading, re.M)
    if warnings:
        result["problems"].append(f"{len(warnings)} warnings reading SPEF and SDC, first: {warnings[0]}")

    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    loaded = re.search(r"^READBACK unannotated_loaded (\d+) (\S+)", text, re.M)
    if not partial or not loaded:
        return None, "no parasitic annotation report"
    if int(loaded[1]) or int(partial[1]):
        result["problems"].append(f"{loaded[1]} loaded drivers without parasitics (first {loaded[2]}) "
                                  f"and {partial[1]} partially annotated")

    clocks = re.findall(r"^READBACK clock (\S+) period (\S+) propagated (\S+)", text, re.M)
    if not clocks:
        result["problems"].append("the SDC creates no clock")
    ideal = [name for name, _, propagated in clocks if propagated != "1"]
    if ideal:
        result["problems"].append(f"ideal clocks: {', '.join(ideal)}")

    pins = re.search(r"^READBACK clock_pins (\d+) unclocked (\d+) (\S+)", text, re.M)
    if not pins:
        return None, "no clock pin count"
    result["clock_pins"] = f"{int(pins[1]) - int(pins[2])}/{pins[1]}"
    if int(pins[1]) == 0:
        result["problems"].append("no register clock pin")
    if int(pins[2]):
        result["problems"].append(f"{pins[2]} of {pins[1]} register clock pins without a clock arrival, first {pins[3]}")

    means = {clock: float(mean) for clock, mean, _ in re.findall(r"^READBACK mean (\S+) (\S+) (\d+)", text, re.M)}
    result["references"] = [(clock, pin, float(arrival) - means[clock])
                             for clock, arrival, pin in re.findall(r"^READBACK reference (\S+) (\S+) (\S+)", text, re.M)
                             if clock in means]

    for check in ("setup", "hold"):
        found = re.search(rf"^READBACK {check} (\S+)(?: (\S+))?$", text, re.M)
        if not found:
            return None, f"no {check} line"
        if found[1] == "none":
            result["problems"].append(f"no {check} path timed")
            result[check] = None
            continue
        try:
            value = float(found[1])
        except ValueError:
            return None, f"unparsed {check} line: {found[0]}"
        if not math.isfinite(value) or abs(value) > 1e9:
            result["problems"].append(f"{check} slack {found[1]} is not a timed path")
            result[check] = None
            continue
        result[check] = value
        result[f"{check}_end"] = found[2]
    return result, None


def references(sdc):
    """(clock, pin) of each port budget's reference register in the SDC."""
    found = re.findall(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", sdc.read_text())
    return sorted(set(found))


def session(job, files, libraries, out):
    revision, level, corner, mode = job
    lefs = [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]
    libs = list(libraries)
    if level == "skc_top":
        lefs.append(files["copy_lef"])
        libs.append(files["copy_lib"])
    env = dict(os.environ)
    env.update({
        "READBACK_LEFS": " ".join(str(path) for path in lefs),
        "READBACK_LIBS": " ".join(str(path) for path in libs),
        "READBACK_NETLIST": str(files["netlist"]),
        "READBACK_TOP": level,
        "READBACK_SPEF": str(files["spef"]),
        "READBACK_SDC": str(files["sdc"]),
        "READBACK_REFERENCES": " ".join(f"{clock} {{{pin}}}" for clock, pin in references(files["sdc"])),
    })
    log = out / f"{revision}_{level}_{corner}_{mode}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "flow/handoff/readback.tcl")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, env=env)
    except FileNotFoundError:
        return None, "cannot run openroad: not installed"
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out after {TIMEOUT_S} s"
    text = run.stdout + run.stderr
    log.write_text(text)
    if run.returncode != 0:
        return None, f"openroad exited with {run.returncode} ({log})"
    result, error = parse(text)
    if error:
        return None, f"{error} ({log})"
    return result, None


def gate_copies(libraries, folder):
    """The corner's libraries with each SEQ file swapped for its clock-gate copy."""
    folder.mkdir(parents=True, exist_ok=True)
    swapped = []
    for path in libraries:
        name = Path(path).name
        if "_SEQ_" not in name:
            swapped.append(path)
            continue
        target = folder / name.removesuffix(".gz")
        gates = gate_liberty.rewrite(path, target)
        if not gates or any(count != 2 for count in gates.values()):
            return None, f"clock gate arcs of {name} not as expected: {gates}"
        swapped.append(target)
    return swapped, None


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="time the delivered hand-off views and compare with sign-off")
    parser.add_argument("--handoff", default="build/handoff", help="folder with <revision>/<level>/")
    parser.add_argument("--signoff", default="build/signoff", help="folder with sign-off's runs")
    parser.add_argument("--revision", action="append", choices=REVISIONS, help="only these, which never passes")
    parser.add_argument("--level", action="append", choices=LEVELS, help="only these, which never passes")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="only these, which never passes")
    parser.add_argument("--mode", action="append", choices=MODES, help="only these, which never passes")
    parser.add_argument("--stock-gate-arcs", action="store_true",
                        help="read the kit's clock gate arcs unchanged in shift mode, which never passes")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each (at most 4)")
    parser.add_argument("--out", default="build/own/handoff_readback")
    args = parser.parse_args()

    handoff = (ROOT / args.handoff).resolve()
    signoff = (ROOT / args.signoff).resolve()
    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    def chosen(values, allowed):
        return [value for value in allowed if value in (values or allowed)]

    revisions = chosen(args.revision, REVISIONS)
    levels = chosen(args.level, LEVELS)
    corners = chosen(args.corner, CORNERS)
    modes = chosen(args.mode, MODES)
    partial = len(revisions) * len(levels) * len(corners) * len(modes) < 24 or args.stock_gate_arcs

    problems = []

    def fail(text):
        problems.append(text)
        print(f"READBACK FAIL: {text}")

    # inputs
    jobs = []
    inputs = {}
    for revision in revisions:
        for level in levels:
            for corner in corners:
                for mode in modes:
                    job = (revision, level, corner, mode)
                    files = delivered(handoff, *job)
                    absent = [str(path) for path in files.values() if not path.is_file()]
                    if absent:
                        fail(f"{level} {revision} {corner} {mode}: not run, missing {', '.join(absent)}")
                        continue
                    inputs[job] = files
                    jobs.append(job)
    checked = set()
    for job in jobs:
        sdc = inputs[job]["sdc"]
        if sdc in checked:
            continue
        checked.add(sdc)
        lacking = derate_problems(sdc)
        if lacking:
            fail(f"{sdc.parent.name} {sdc.parent.parent.name} {sdc.name}: sign-off's derates missing: {', '.join(lacking)}")

    libraries = {}
    for corner in corners:
        stock = kit.cell_libraries(corner) + kit.macro_libraries()
        absent = kit.missing(stock + [TECH_LEF, *CELL_LEFS, *MACRO_LEFS])
        if absent:
            fail(f"kit file missing: {absent[0]}")
            continue
        libraries[corner, "func"] = stock
        if args.stock_gate_arcs:
            libraries[corner, "shift"] = stock
            continue
        gated, error = gate_copies(stock, out / "gate_liberty" / corner)
        if error:
            fail(error)
            continue
        libraries[corner, "shift"] = gated
    jobs = [job for job in jobs if (job[2], job[3]) in libraries]

    # sessions, the top's first since they take longest
    jobs.sort(key=lambda job: job[1] != "skc_top")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(job, inputs[job], libraries[job[2], job[3]], out), jobs)))

    # comparison
    rows = []
    within = 0
    for revision in revisions:
        for level in levels:
            for corner in corners:
                for mode in modes:
                    job = (revision, level, corner, mode)
                    name = f"{level} {revision} {corner} {mode}"
                    if job not in results:
                        continue
                    result, error = results[job]
                    if error:
                        fail(f"{name}: {error}")
                        rows.append((level, revision, corner, mode, None, None, None, None, "-", "not timed"))
                        continue
                    for problem in result["problems"]:
                        fail(f"{name}: {problem}")
                    reference, reason = signoff_slack(signoff, CONFIGS[revision, level], mode, corner)
                    verdict = "ok" if not result["problems"] else "FAIL"
                    if reference is None:
                        fail(f"{name}: not compared, {reason}")
                        verdict = "FAIL"
                        reference = {"setup": None, "hold": None}
                    else:
                        for check in ("setup", "hold"):
                            mine, theirs = result[check], reference[check]
                            if mine is None:
                                verdict = "FAIL"
                                continue
                            apart = abs(mine - theirs)
                            if apart > TOLERANCE_PS:
                                verdict = "FAIL"
                                fail(f"{name} {check}: read-back {mine:+.1f} ps against sign-off {theirs:+.1f} ps, "
                                     f"{apart:.1f} ps apart, over the {TOLERANCE_PS:.1f} ps tolerance "
                                     f"(read-back endpoint {result.get(check + '_end')})")
                    if verdict == "ok":
                        within += 1
                    rows.append((level, revision, corner, mode, result["setup"], reference["setup"],
                                 result["hold"], reference["hold"], result["clock_pins"], verdict))

    # table
    print()
    print(f"{'level':<9} {'rev':<3} {'corner':<6} {'mode':<5} {'setup rb':>9} {'setup so':>9} {'hold rb':>8} "
          f"{'hold so':>8} {'clocked':>11}  result")
    for level, revision, corner, mode, setup, setup_so, hold, hold_so, pins, verdict in rows:
        print(f"{level:<9} {revision:<3} {corner:<6} {mode:<5} {signed(setup):>9} {signed(setup_so):>9} "
              f"{signed(hold):>8} {signed(hold_so):>8} {pins:>11}  {verdict}")
    for level, revision, corner, mode, *_ in rows:
        result, _ = results.get((revision, level, corner, mode), (None, None))
        for clock, pin, offset in (result or {}).get("references", []):
            if abs(offset) > TOLERANCE_PS:
                print(f"note: {level} {revision} {corner} {mode}: the SDC's {clock} reference register {pin} "
                      f"arrives {offset:+.1f} ps from the mean of the registers")
    print(f"Slack in ps. rb is the read-back of {handoff}, so sign-off's worst slack in "
          f"{signoff}/<run>/timing/<mode>/<corner>/sta.tsv. Tolerance {TOLERANCE_PS:.1f} ps, logs in {out}.")
    print()

    total = len(revisions) * len(levels) * len(corners) * len(modes)
    if problems:
        more = f" (and {len(problems) - 1} more above)" if len(problems) > 1 else ""
        print(f"READBACK FAIL: {problems[0]}{more}")
        sys.exit(1)
    if partial:
        print(f"READBACK FAIL: partial run, {within} of {total} chosen combinations within {TOLERANCE_PS:.1f} ps "
              f"of sign-off, the other {24 - total} not run")
        sys.exit(1)
    print(f"READBACK PASS: all {total} level, revision, corner and mode combinations within "
          f"{TOLERANCE_PS:.1f} ps of sign-off's worst setup and hold, every register clock pin clocked")


if __name__ == "__main__":
    main()
