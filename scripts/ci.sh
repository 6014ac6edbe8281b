#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh    Checks of a clean checkout, one line per step
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failed_steps=()

# One step: name, then the command. Its output goes to a log of its own.
step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    printf 'FAIL  %-24s %5d s   (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# A partial sign-off run in a folder of its own; it exits 1 on a failure
signoff_partial() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# ----------------------------------------------------------------------
# Kit and own checks
# ----------------------------------------------------------------------

step kit                 make kit
step rebank_selftest     bash scripts/check_rebank_selftest.sh
step drc_selftest        make drc-selftest
step sim                 make sim
step bench_probe         make bench-probe

# ----------------------------------------------------------------------
# Function: lock, design and bench at both levels
# ----------------------------------------------------------------------

step slice_function      signoff_partial $LOG_DIR/slice_function signoff/tmu_slice.toml --only lock,design,bench
step top_function        signoff_partial $LOG_DIR/top_function signoff/tmu_top.toml --only lock,design,bench
step top_mutants         signoff_partial $LOG_DIR/top_mutants signoff/tmu_top.toml --only coverage,mutants -j 6

# ----------------------------------------------------------------------
# Flow at full size through routing, then checks on the layouts
# ----------------------------------------------------------------------

# Each level stops on router violations or unrouted nets.
step slice_layout        make finish-slice
step top_layout          make finish-top
step rebank              make check-rebank
step equiv               make equiv
step floorplan           make check-floorplan
step scan_sim            make scan-sim-slice scan-sim-top
step cell_mix            make cell-mix
step ir_top              make ir-top
step slice_early         signoff_partial $LOG_DIR/slice_early signoff/tmu_slice.toml --early build/slice/place/tmu_slice.def
step top_early           signoff_partial $LOG_DIR/top_early signoff/tmu_top.toml --early build/top/place/tmu_top.def

# Routed levels: slack, unconstrained endpoints, exceptions that match
# nothing, macros, supplies and unrouted nets. A failure that
# signoff/pending does not list fails the step.
# The goals need the die area, which the placement check measures, and at
# the top the two bench figures as well.
ROUTED_CHECKS=slack,constrained,exceptions,macros,grid,routing,placement
step slice_routed        signoff_partial $LOG_DIR/slice_routed signoff/tmu_slice.toml --only $ROUTED_CHECKS,goals -j 6
step top_routed          signoff_partial $LOG_DIR/top_routed signoff/tmu_top.toml --only $ROUTED_CHECKS,bench,goals -j 6

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
