#!/bin/bash
# ----------------------------------------------------------------------
# equiv.sh    One level's last netlist proved against the RTL
# ----------------------------------------------------------------------

set -o pipefail -eu

level=$EQUIV_LEVEL
design=$EQUIV_DESIGN
work=$EQUIV_WORK
repo=$PWD

fail() {
  echo "FAIL  $level  $*"
  exit 1
}

# Last netlist of the flow
# Stages are taken in flow order, and a later stage counts only when its
# netlist is not older than the one before it, since an older one is left
# over from a previous build.
netlist=""
stage=""
for candidate in place cts route layout; do
  file=$EQUIV_LEVEL_DIR/$candidate/$design.v
  [ -f "$file" ] || continue
  if [ -n "$netlist" ] && [ "$netlist" -nt "$file" ]; then
    echo "note  $level  $file is older than $netlist and is passed over"
    continue
  fi
  netlist=$file
  stage=$candidate
done
[ -n "$netlist" ] || fail "no netlist of $design under $EQUIV_LEVEL_DIR"
[ -d "$EQUIV_STAGES" ] || fail "no synthesis stages in $EQUIV_STAGES (rerun synthesis of this level)"

case $stage in
  layout) label="routed netlist (layout stage, with fill)" ;;
  route)  label="routed netlist" ;;
  cts)    label="clock tree netlist" ;;
  place)  label="placed netlist" ;;
esac
echo "run   $level  $label $netlist"

# Work folder
# The checker refuses a path through a link and inputs in its working
# folder, so the inputs lie in in/ below the real path.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/source.v"

# Netlist copy without scan outputs or physical-only cells
python3 scripts/equiv_netlist.py --netlist "$work/in/source.v" --module "$design" \
  --out "$work/in/net.v" --remove-port scan_out --drop-cells "$EQUIV_PHYSICAL" \
  > "$work/netlist.log" || { cat "$work/netlist.log"; fail "netlist copy"; }

# Reference without scan outputs
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do
  box_options+=(--blackbox "$box")
done
$EQUIV_REF --top "$design" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" --threads "$EQUIV_THREADS" $EQUIV_SOURCES \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "reference not written"; }

# Synthesis stages as hints
# Each stage gets the black box declarations, without which the checker
# reads no stage of the top.
cp -r "$EQUIV_STAGES" "$work/in/stages"
if [ -n "${EQUIV_BLACKBOXES:-}" ]; then
  for file in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$file"
  done
fi

# Unknowns of the RTL
# An x of the reference (a default of a unique case) may take any value
# in the netlist, as synthesis was free to choose one.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
else
  golden_x=free
fi

# Job
quoted() {
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "[$list]"
}
clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

# Proof
cd "$work"
start=$(date +%s)
status=0
$EQUIV_TOOL --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
cd "$repo"

verdict=$(grep -m1 'Verdict:' "$work/run.log" | sed 's/.*Verdict: //')
[ -n "$verdict" ] || verdict="no verdict line (exit $status)"
if [ "$status" -eq 0 ]; then
  echo "PASS  $level  ${seconds} s  $verdict"
else
  grep -E 'diagnosis: (points|suspect)' "$work/run.log" | head -n 6 | sed 's/.*diagnosis: /      /' | cut -c1-160 || true
  echo "FAIL  $level  ${seconds} s  $verdict  ($work/run.log)"
  exit 1
fi
