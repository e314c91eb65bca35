#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh  Every level and revision, signoff and own checks (make signoff)
# ============================================================================
# Called by `make signoff` once the partition's views are written. The steps
# run side by side where their inputs allow, so that the whole run fits in a
# working day on 15 cores:
#
#   1. the top through its two timing ECOs (8 threads), beside the partition's
#      revision B (patched tree, synthesis, metal-only ECO) and the
#      partition's two sign-off runs (4 threads each), which run one after
#      the other while the top's flow runs and side by side once it is done;
#   2. the top's revision B (needs the partition's revision B views and the
#      top's ECO database) and both top sign-off runs, each of which starts
#      once its level's database and the partition's run of the same
#      revision are there, since its levels check reads that run;
#   3. once the top's revision A run has ended, the hand-off views and the
#      own checks that read revision A's sign-off netlists, beside the top's
#      revision B run;
#   4. the own checks that read revision B's sign-off netlists or the
#      hand-off views, three lanes side by side.
#
# Each step writes its log under $BUILD/logs/signoff_all and prints one line
# with its result and minutes. Every step runs even when an earlier one
# failed (a later step then fails on its missing input), and the script
# exits 1 when any step failed.

set -u

make_cmd=${MAKE:-make}
build=${BUILD:-build}
cores=${SIGNOFF_CORES:-8}
part_cores=${SIGNOFF_PART_CORES:-4}
flags=${SIGNOFF_FLAGS:-}
logs=$build/logs/signoff_all
own_targets="scan-shift xcheck scan-shift-b targets-part targets-top idle-power idle-power-block flat-timing equiv-rest allow-budget
             xor-base sram-margin gate-check bench-mutants"
own_lanes=("flat-timing-b xcheck-b" "handoff-readback handoff-identity" "handoff-views-check sram-margin-b")

mkdir -p "$logs"
failed=$logs/failed
rm -f "$failed"

# step NAME COMMAND...: runs COMMAND into NAME's log, prints its result and
# notes a failure in the shared file (background steps cannot set a variable).
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "signoff-all: $name passed ($(( (SECONDS - start) / 60 )) min)"
  else
    echo "signoff-all: $name FAILED ($(( (SECONDS - start) / 60 )) min), log $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    echo "$name" >> "$failed"
    return 1
  fi
}

# The verdict line of a sign-off run also goes to the summary.
signoff_step() {
  local config=$1 threads=$2
  step "signoff_$config" signoff run "signoff/$config.toml" -j "$threads" $flags
  grep -h '^SIGNOFF ' "$logs/signoff_$config.log" | tail -n 1 | sed "s/^/signoff-all: $config: /"
}

# 1. top to its ECO, beside the partition's revision B and sign-off runs
step top_eco "$make_cmd" --no-print-directory top-merge &
top_pid=$!
step part_b "$make_cmd" --no-print-directory eco-tree-b part-synth-b part-eco-b &
part_b_pid=$!
signoff_step skc_part "$part_cores" &
part_a_signoff_pid=$!
# A subshell cannot wait for a sibling job, so it polls the processes. The
# copy's revision B run waits for its database, and while the top's flow
# runs, also for revision A's run, to keep within 15 cores.
(
  while kill -0 "$part_b_pid" 2>/dev/null; do sleep 20; done
  while kill -0 "$top_pid" 2>/dev/null && kill -0 "$part_a_signoff_pid" 2>/dev/null; do sleep 20; done
  signoff_step skc_part_b "$part_cores"
) &
part_b_signoff_pid=$!

wait "$part_b_pid"
wait "$top_pid"

# 2. top revision B and both top sign-off runs
step top_b "$make_cmd" --no-print-directory top-synth-b top-eco-b &
top_b_pid=$!
wait "$part_a_signoff_pid"
signoff_step skc_top "$cores" &
top_signoff_pid=$!
(
  while kill -0 "$top_b_pid" 2>/dev/null || kill -0 "$part_b_signoff_pid" 2>/dev/null; do sleep 20; done
  signoff_step skc_top_b "$cores"
) &
top_b_signoff_pid=$!

# 3. hand-off views and revision A's checks beside the top's revision B run
wait "$top_signoff_pid"
wait "$top_b_pid"
step handoff "$make_cmd" --no-print-directory -j 2 handoff HANDOFF_THREADS=2
for target in $own_targets; do
  step "own_$target" "$make_cmd" --no-print-directory "$target" \
    XCHECK_NETLISTS="${XCHECK_NETLISTS:-}"
done
wait "$part_b_signoff_pid"
wait "$top_b_signoff_pid"

# 4. revision B's and the hand-off views' checks
lane_pids=()
for lane in "${own_lanes[@]}"; do
  (
    for target in $lane; do
      step "own_$target" "$make_cmd" --no-print-directory "$target"
    done
  ) &
  lane_pids+=($!)
done
wait "${lane_pids[@]}"

if [ -s "$failed" ]; then
  echo "signoff-all: failed steps: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "signoff-all: every step passed"
