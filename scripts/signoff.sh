#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh    Full build, sign-off of both levels, own checks
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/signoff_make
RESULT_DIR=$LOG_DIR/results
SUMMARY=$LOG_DIR/summary.txt
parts=("$@")
if [ ${#parts[@]} -eq 0 ]; then
  parts=(flow signoff checks drc)
fi
for part in "${parts[@]}"; do
  case $part in
    flow|drc|signoff|checks) ;;
    *) echo "signoff.sh: unknown part '$part' (flow, drc, signoff, checks)" >&2; exit 2 ;;
  esac
done
has_part() {
  [[ " ${parts[*]} " == *" $1 "* ]]
}

mkdir -p "$LOG_DIR"
rm -rf "$RESULT_DIR"
mkdir -p "$RESULT_DIR"
order=()

# One result line in a file of its own, since steps run in parallel
# chains
report() {
  local name=$1
  local line=$2
  echo "$line"
  echo "$line" > "$RESULT_DIR/$name"
}

# One step: name, then the command. Every step runs, whatever failed
# before it, and its output goes to a log of its own.
step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    report "$name" "$(printf 'PASS  %-24s %6d s' "$name" $((SECONDS - start)))"
  else
    report "$name" "$(printf 'FAIL  %-24s %6d s   (%s)' "$name" $((SECONDS - start)) "$log")"
  fi
}

# A whole sign-off run of one configuration, in its own folder. Only
# SIGNOFF PASS passes; OPEN exits 0 but leaves items unmet, so it counts
# as a failure.
signoff_level() {
  local config=$1
  local jobs=$2
  local log="$LOG_DIR/signoff_$config.log"
  local start=$SECONDS
  local record=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
  fi
  signoff run "signoff/$config.toml" -j "$jobs" "${record[@]}" --out "$LOG_DIR/$config" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="no verdict line, exit $status"
  fi
  if [[ "$verdict" == "SIGNOFF PASS"* ]] && [ $status -eq 0 ]; then
    report "$config" "$(printf 'PASS  %-24s %6d s   %s' "$config" $((SECONDS - start)) "$verdict")"
  else
    report "$config" "$(printf 'FAIL  %-24s %6d s   %s (%s)' "$config" $((SECONDS - start)) "$verdict" "$log")"
  fi
}

# ----------------------------------------------------------------------
# Flow of both levels to GDS
# ----------------------------------------------------------------------

if has_part flow; then
  order+=(kit slice_layout slice_views top_layout)
  step kit                make kit THREADS="$THREADS"
  step slice_layout       make finish-slice THREADS="$THREADS"
  step slice_views        make views-slice THREADS="$THREADS"
  step top_layout         make finish-top THREADS="$THREADS"
fi

# ----------------------------------------------------------------------
# Sign-off, own checks and the slice DRC stage, in parallel chains
# ----------------------------------------------------------------------

# The top waits for the slice, whose report its levels check reads. The
# own checks that need no sign-off run meanwhile; flat timing on
# sign-off's parasitics follows the sign-off chain.
pids=()

if has_part signoff; then
  order+=(tmu_slice tmu_top)
  ( signoff_level tmu_slice 6; signoff_level tmu_top 8 ) &
  pids+=($!)
fi

if has_part checks; then
  order+=(sim bench_probe scan_sim_slice scan_sim_top flat_timing measure_clocks
          cell_mix ir_top rebank rebank_selftest handoff_arcs handoff_selftest floorplan equiv)
  (
    step sim                make sim
    step bench_probe        make bench-probe
    step scan_sim_slice     make scan-sim-slice THREADS=4
    step scan_sim_top       make scan-sim-top THREADS=4
    step flat_timing        make flat-timing THREADS=4
    step measure_clocks     make measure-clocks THREADS=4
    step cell_mix           make cell-mix THREADS=4
    step ir_top             make ir-top THREADS=4
    step rebank             make check-rebank THREADS=4
    step rebank_selftest    bash scripts/check_rebank_selftest.sh
    step handoff_arcs       make check-handoff THREADS=4
    step handoff_selftest   make check-handoff-selftest THREADS=4
    step floorplan          make check-floorplan THREADS=4
    step equiv              make equiv THREADS=4
  ) &
  pids+=($!)
fi

if has_part drc; then
  order+=(drc_selftest drc_slice)
  (
    step drc_selftest       make drc-selftest DRC_JOBS=3
    step drc_slice          make drc-slice DRC_JOBS=3
  ) &
  pids+=($!)
fi

for pid in "${pids[@]}"; do
  wait "$pid"
done

if has_part checks; then
  order+=(flat_timing_signoff)
  step flat_timing_signoff make flat-timing FLAT_PARASITICS=signoff THREADS="$THREADS"
fi

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# A step whose chain left no line counts as failed
passed=0
failed=0
lines=()
for name in "${order[@]}"; do
  if [ -f "$RESULT_DIR/$name" ]; then
    line=$(cat "$RESULT_DIR/$name")
  else
    line=$(printf 'FAIL  %-24s        no result' "$name")
  fi
  lines+=("$line")
  if [[ "$line" == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
lines+=("$passed passed, $failed failed (parts: ${parts[*]})")
printf '%s\n' "${lines[@]}" > "$SUMMARY"
echo
echo "summary ($SUMMARY):"
cat "$SUMMARY"
[ $failed -eq 0 ]
