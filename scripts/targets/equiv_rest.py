#!/usr/bin/env python3
# =============================================================================
# equiv_rest.py  Longer SAT run on the points that sign-off's prover left
# =============================================================================

# Sign-off's equivalence check sweeps its miter (equiv/abc.aig) with
# '&fraig -x -C 50000' and '&sat -a -z -C 50000', writes what it could not
# decide to equiv/abc.rest.aig, and lists those points in equiv/points.txt.
# This check stands in only for points that are listed as undecided: it runs
# '&sat' on the rest with a conflict limit of 10,000,000 a call and passes
# when every call is unsatisfiable (each output of the miter is constant 0,
# so the two netlists agree there) and the count of such calls is at least
# the count of undecided points. Any satisfiable or undecided call, any
# point listed as other than undecided, a missing file or an unparsed ABC
# report fails. It proves nothing about the points that sign-off proved.

import argparse
import re
import subprocess
import sys
from pathlib import Path

CONFLICTS = 10_000_000
CALLS = re.compile(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)", re.M)


def fail(message):
    print(f"EQUIV_REST FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--equiv", required=True, help="sign-off's equiv folder")
parser.add_argument("--abc", default="yosys-abc")
parser.add_argument("--timeout", type=int, default=3600, help="seconds")
args = parser.parse_args()

folder = Path(args.equiv)
rest = folder / "abc.rest.aig"
points = folder / "points.txt"
for path in (rest, points):
    if not path.is_file():
        fail(f"missing {path}")

undecided = []
for line in points.read_text().splitlines():
    if not line.strip():
        continue
    if not line.startswith("undecided "):
        fail(f"points.txt lists a point that is not undecided: {line.strip()}")
    undecided.append(line.strip())
if not undecided:
    fail("points.txt lists no undecided point, so there is nothing for this check to stand in for")

command = [args.abc, "-c", f"&r {rest.resolve()}; &st; &sat -C {CONFLICTS} -v"]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except FileNotFoundError:
    fail(f"cannot run {args.abc}")
except subprocess.TimeoutExpired:
    fail(f"ABC did not finish within {args.timeout} s")
report = result.stdout + result.stderr
print(report.strip())
if result.returncode != 0:
    fail(f"ABC returned {result.returncode}")

calls = {kind: int(count) for kind, count in CALLS.findall(report)}
if set(calls) != {"Unsat", "Sat", "Undef"}:
    fail("ABC's report has no line of unsatisfiable, satisfiable and undecided calls")
if calls["Sat"]:
    fail(f"{calls['Sat']} outputs of the rest are satisfiable: the netlists differ there")
if calls["Undef"]:
    fail(f"{calls['Undef']} outputs of the rest are undecided at {CONFLICTS} conflicts")
if calls["Unsat"] < len(undecided):
    fail(f"{calls['Unsat']} unsatisfiable calls for {len(undecided)} undecided points")
time = re.search(r"^Total time =\s+([\d.]+) sec", report, re.M)
print(f"EQUIV_REST PASS: {calls['Unsat']} unsatisfiable calls, none satisfiable or undecided, "
      f"for {len(undecided)} undecided points ({'; '.join(undecided)}), "
      f"{time.group(1) if time else 'unknown'} s")
