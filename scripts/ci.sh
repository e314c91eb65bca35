#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, one line each
# ============================================================================
set -uo pipefail

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

# Each step writes its log and a status file, so steps can run side by side.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$results/$name"
  else
    echo "failed $((SECONDS - start))" > "$results/$name"
  fi
}

# tools first, since every other step needs them
step tools make -s tools

# Function and mutants at both levels and the reference model run in the
# background, on 4, 8 and 1 cores, beside the copy's placement on 2 (15 in
# all), and the RTL faults below take 2 more. In a clean-clone run of commit
# 6478f1c with an empty home on this machine, the copy's function step took
# 774 s, the top's 736 s, the model 781 s, the RTL faults 441 s and the
# placement 585 s; the whole run took 13 min 1 s.
step signoff_part_function signoff run signoff/skc_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_part -j 4 &
step signoff_top_function  signoff run signoff/skc_top.toml  --only lock,design,bench,coverage,mutants --out build/ci/signoff_top -j 8 &
step model_check           make -s model-check BENCH_THREADS=1 &

# The RTL faults outside sign-off's draw (BENCH_MUTANTS in tb/bench.mk), each
# built on 2 more cores and run with the case that must fail on it.
step bench_mutants make -s bench-mutants BENCH_THREADS=2 &

# partition placement, floorplan and constraint checks
step part_gpl        make -s part-gpl PART_THREADS=2
step floorplan_check make -s check-floorplan
step early_part      make -s early-part
step early_top       make -s early-top-ci
step gate_liberty    make -s gate-liberty

wait

passed=0
failed=0
for file in "$results"/*; do
  name=$(basename "$file")
  read -r verdict seconds < "$file"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "ci: $name passed ($seconds s)"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED ($seconds s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
