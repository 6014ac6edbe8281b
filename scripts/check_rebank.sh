#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_rebank.sh    Rejects netlists that use the withdrawn SRAM
# ------------------------------------------------------------------
set -uo pipefail

withdrawn=fakeram7_64x256

# Netlists to read
# With no argument every synthesis, layout and hand-off netlist of both
# levels is read. Each level must have a synthesized netlist, a layout
# DEF and a hand-off netlist, so that a missing netlist fails.
netlists=("$@")
missing=0
if (( ${#netlists[@]} == 0 )); then
  cd "$(dirname "$0")/.." || exit 1
  shopt -s nullglob
  for level in slice top; do
    synth=(build/$level/synth/*.v)
    layout=()
    for stage in build/$level/*/; do
      [[ $stage == build/$level/synth/ ]] && continue
      layout+=("$stage"*.def "$stage"*.v)
    done
    if (( ${#synth[@]} == 0 )); then
      echo "check_rebank: no synthesized netlist in build/$level/synth" >&2
      missing=1
    fi
    if ! compgen -G "build/$level/*/*.def" > /dev/null; then
      echo "check_rebank: no layout DEF under build/$level" >&2
      missing=1
    fi
    handoff=build/handoff/tmu_$level/tmu_$level.v
    if [[ ! -f $handoff ]]; then
      echo "check_rebank: no hand-off netlist $handoff" >&2
      missing=1
    fi
    netlists+=("${synth[@]}" "${layout[@]}" "$handoff")
  done
fi

# Instances of the withdrawn macro
# A Verilog instance starts its statement with the cell name (after any
# attribute), and a DEF component names the cell after the instance.
status=$missing
for netlist in "${netlists[@]}"; do
  if [[ ! -r $netlist ]]; then
    echo "check_rebank: $netlist: cannot be read" >&2
    status=1
    continue
  fi
  case $netlist in
    *.def) pattern="^[[:space:]]*-[[:space:]]+[^[:space:]]+[[:space:]]+$withdrawn([[:space:]]|;|$)"
           marker="^[[:space:]]*COMPONENTS[[:space:]]" ;;
    *)     pattern="^[[:space:]]*(\(\*.*\*\)[[:space:]]*)*$withdrawn([[:space:]]|#|\(|$)"
           marker="^[[:space:]]*module[[:space:]]" ;;
  esac
  if ! grep -Eq "$marker" "$netlist"; then
    echo "check_rebank: $netlist: not a netlist (no module or COMPONENTS section)" >&2
    status=1
    continue
  fi
  hits=$(grep -En "$pattern" "$netlist" | cut -d: -f1)
  for line in $hits; do
    echo "check_rebank: $netlist:$line: instantiates $withdrawn" >&2
    status=1
  done
done

if (( status != 0 )); then
  echo "check_rebank: FAIL" >&2
  exit 1
fi
echo "check_rebank: PASS (${#netlists[@]} netlists, no $withdrawn)"
