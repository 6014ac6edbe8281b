#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh    Full build, sign-off of both levels, own checks
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/signoff_make
SUMMARY=$LOG_DIR/summary.txt
parts=("$@")
if [ ${#parts[@]} -eq 0 ]; then
  parts=(flow signoff checks)
fi
for part in "${parts[@]}"; do
  case $part in
    flow|drc|signoff|checks) ;;
    *) echo "signoff.sh: unknown part '$part' (flow, drc, signoff, checks)" >&2; exit 2 ;;
  esac
done

mkdir -p "$LOG_DIR"
passed=0
failed=0
lines=()

# One result line, kept for the summary
report() {
  echo "$1"
  lines+=("$1")
}

# One step: name, then the command. Every step runs, whatever failed
# before it, and its output goes to a log of its own.
step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    report "$(printf 'PASS  %-20s %6d s' "$name" $((SECONDS - start)))"
  else
    failed=$((failed + 1))
    report "$(printf 'FAIL  %-20s %6d s   (%s)' "$name" $((SECONDS - start)) "$log")"
  fi
}

# A whole sign-off run of one level, in its own folder. Only SIGNOFF PASS
# passes; OPEN exits 0 but leaves items unmet, so it counts as a failure.
signoff_level() {
  local level=$1
  local log="$LOG_DIR/signoff_$level.log"
  local start=$SECONDS
  local jobs=6
  if [ "$level" = tmu_top ]; then
    jobs=12
  fi
  local record=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
  fi
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" --out "$LOG_DIR/$level" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="no verdict line, exit $status"
  fi
  if [[ "$verdict" == "SIGNOFF PASS"* ]] && [ $status -eq 0 ]; then
    passed=$((passed + 1))
    report "$(printf 'PASS  %-20s %6d s   %s' "$level" $((SECONDS - start)) "$verdict")"
  else
    failed=$((failed + 1))
    report "$(printf 'FAIL  %-20s %6d s   %s (%s)' "$level" $((SECONDS - start)) "$verdict" "$log")"
  fi
}

# ----------------------------------------------------------------------
# Flow of both levels to GDS
# ----------------------------------------------------------------------

if [[ " ${parts[*]} " == *" flow "* ]]; then
  step kit                make kit THREADS="$THREADS"
  step slice_layout       make finish-slice THREADS="$THREADS"
  step slice_views        make views-slice THREADS="$THREADS"
  step top_layout         make finish-top THREADS="$THREADS"
fi

# ----------------------------------------------------------------------
# Whole-die DRC of each level, ahead of sign-off
# ----------------------------------------------------------------------

# Markers per rule in each log and in build/drc/<level>/drc_counts.txt
if [[ " ${parts[*]} " == *" drc "* ]]; then
  step drc_selftest       make drc-selftest
  step drc_slice          make drc-slice
  step drc_top            make drc-top
fi

# ----------------------------------------------------------------------
# Sign-off of each level
# ----------------------------------------------------------------------

if [[ " ${parts[*]} " == *" signoff "* ]]; then
  signoff_level tmu_slice
  signoff_level tmu_top
fi

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

if [[ " ${parts[*]} " == *" checks "* ]]; then
  step scan_sim_slice     make scan-sim-slice THREADS="$THREADS"
  step scan_sim_top       make scan-sim-top THREADS="$THREADS"
  step reset_sim          make reset-sim THREADS="$THREADS"
  step flat_timing        make flat-timing THREADS="$THREADS"
  step flat_timing_signoff make flat-timing FLAT_PARASITICS=signoff THREADS="$THREADS"
  step measure_clocks     make measure-clocks THREADS="$THREADS"
  step cell_mix           make cell-mix THREADS="$THREADS"
  step ir_top             make ir-top THREADS="$THREADS"
  step rebank             make check-rebank THREADS="$THREADS"
  step rebank_selftest    bash scripts/check_rebank_selftest.sh
  step handoff_arcs       make check-handoff THREADS="$THREADS"
  step handoff_selftest   make check-handoff-selftest THREADS="$THREADS"
  step floorplan          make check-floorplan THREADS="$THREADS"
  step equiv              make equiv THREADS="$THREADS"
fi

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

lines+=("$passed passed, $failed failed (parts: ${parts[*]})")
printf '%s\n' "${lines[@]}" > "$SUMMARY"
echo
echo "summary ($SUMMARY):"
cat "$SUMMARY"
[ $failed -eq 0 ]
