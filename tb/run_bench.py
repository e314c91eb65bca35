#!/usr/bin/env python3
# ============================================================================
# run_bench.py  Runs every bench entry and judges its log
# ============================================================================

import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def verdict(log, code):
    text = log.read_text(errors="replace")
    if "BENCH FAIL" in text:
        return "BENCH FAIL printed"
    if re.search(r"%(Error|Fatal)", text):
        return "simulator error"
    if code != 0:
        return f"exit code {code}"
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m)|.*: Verilog \$finish", line.strip())]
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    program, runs_file, folder, threads = sys.argv[1], sys.argv[2], Path(sys.argv[3]), int(sys.argv[4])
    extra = sys.argv[5:]
    runs = [line.split() for line in Path(runs_file).read_text().splitlines() if line.strip() and not line.startswith("#")]

    def one(args):
        name = ",".join(word.lstrip("+") for word in args if not word.startswith("+verilator"))
        log = folder / f"run.{name}.log"
        with open(log, "w") as out:
            try:
                code = subprocess.run([program, *args, *extra, "+period_ns=1.25"], stdout=out, stderr=subprocess.STDOUT, timeout=300).returncode
            except subprocess.TimeoutExpired:
                code = -1
        return name, log, verdict(log, code)

    passed = failed = 0
    with ThreadPoolExecutor(threads) as pool:
        for name, log, problem in pool.map(one, runs):
            if problem:
                failed += 1
                print(f"FAIL  {name}  ({problem}, see {log})")
            else:
                passed += 1
                print(f"PASS  {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
