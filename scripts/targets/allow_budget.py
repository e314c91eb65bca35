#!/usr/bin/env python3
# =============================================================================
# allow_budget.py  Revision B's allow budget on a routed copy
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]

# Block Specification, section 12.5: room at SS for the override's gates
MARGIN_PS = 150.0


def fail(message):
    print(f"ALLOW_BUDGET FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="setup slack at SS through each bank's allow net")
    parser.add_argument("--netlist", required=True, help="the copy's sign-off netlist")
    parser.add_argument("--spef", required=True, help="its SS parasitics")
    parser.add_argument("--names-from", help="netlist in which the allow nets are found (default: --netlist)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    libraries = kit.cell_libraries("SS") + kit.macro_libraries()
    absent = kit.missing(libraries + [args.netlist, args.spef, args.names_from or args.netlist])
    if absent:
        fail(f"not run, missing {', '.join(absent)}")

    # nets by function, as the copy's flow and revision B's ECO find them
    nets_file = out / "allow_nets.tcl"
    finder = subprocess.run([sys.executable, str(ROOT / "flow/skc_part/eco_b_nets.py"),
                             "--netlist", args.names_from or args.netlist, "--liberty", str(kit.LIBERTY),
                             "--out", str(nets_file)], capture_output=True, text=True)
    (out / "allow_nets.log").write_text(finder.stdout + finder.stderr)
    if finder.returncode != 0 or not nets_file.is_file():
        fail(f"not run, the net finder stopped: {(finder.stdout + finder.stderr).strip().splitlines()[-1:]}")

    environment = dict(os.environ,
                       ALLOW_LIBS=" ".join(str(path) for path in libraries),
                       ALLOW_NETLIST=str(Path(args.netlist).resolve()),
                       ALLOW_SPEF=str(Path(args.spef).resolve()),
                       ALLOW_SDC=str(ROOT / "constraints/skc_part.func.sdc"),
                       ALLOW_NETS=str(nets_file.resolve()))
    try:
        run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts/targets/allow_budget.tcl")],
                             capture_output=True, text=True, env=environment, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"not run, sta: {error}")
    (out / "allow_budget.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("ALLOW ")]
    if run.returncode != 0 or "ALLOW done" not in lines:
        fail(f"not run, sta ended with {run.returncode} (see {out / 'allow_budget.log'})")

    # one result line a bank
    problems = []
    slacks = {}
    for line in lines:
        found = re.match(r"ALLOW bank (\d) net (\S+) slack (-?[\d.]+) endpoint (\S+)$", line)
        if found:
            bank, net, slack, endpoint = found[1], found[2], float(found[3]), found[4]
            slacks[bank] = slack
            print(f"ALLOW_BUDGET bank {bank}: {slack:+.1f} ps at SS through {net}, endpoint {endpoint}")
            if slack < MARGIN_PS:
                problems.append(f"bank {bank}: {slack:+.1f} ps through {net}, under the {MARGIN_PS:.0f} ps budget")
        elif line != "ALLOW done":
            problems.append(line.removeprefix("ALLOW "))
    for bank in ("0", "1"):
        if bank not in slacks and not any(problem.startswith(f"bank {bank} ") for problem in problems):
            problems.append(f"bank {bank}: no result line")
    if problems:
        fail("; ".join(problems))
    print(f"ALLOW_BUDGET PASS: every path through each allow net keeps {MARGIN_PS:.0f} ps at SS "
          f"(worst {min(slacks.values()):+.1f} ps)")


if __name__ == "__main__":
    main()
