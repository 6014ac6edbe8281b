#!/bin/bash
# ----------------------------------------------------------------------
# mutant_proof.sh    One mutant proved against the RTL from reset
# ----------------------------------------------------------------------
# Usage: tools/mutant_proof.sh WORK LEVEL FILE OLD NEW
#   WORK   real folder for the run (no symbolic link on its path)
#   LEVEL  tmu_top (slices boxed) or tmu_slice (macros boxed)
#   FILE   RTL file under rtl/ to change, OLD and NEW its one edit
# PROOF_JOB_EXTRA adds lines to the job, for example a claim it lets off.
# PROOF_BUDGET sets the wall budget of the checker in seconds (900).
# PROOF_SLICE names a stand-in for tmu_slice at the top, which boxes
# tmu_slice_open inside it, so that the stand-in keeps a slice port rule.

set -u
work=$1
top=$2
file=$3
old=$4
new=$5
repo=$PWD
nldm=$(readlink -f build/kit)/lib/NLDM
seq_lib=$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

fail() {
  echo "FAIL  $top  $*"
  exit 9
}

# Mutated copy
rm -rf "$work"
mkdir -p "$work/in" "$work/copy"
cp -r rtl "$work/copy/"
python3 - "$work/copy/$file" "$old" "$new" <<'PY' || fail "edit not found once"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY

# Level settings
# The top needs both clocks, so the crossing and pulse guards are off.
if [ "$top" = tmu_top ]; then
  libs="$seq_lib"
  boxes="--blackbox tmu_slice"
  reset="{core_rst_n: 0, fabric_rst_n: 0}"
  clocks="[core_clk, fabric_clk]"
  guards=$'control_rule: off\ncrossings: best_effort'
else
  libs="$seq_lib $nldm/fakeram7_128x64.lib $nldm/fakeram7_256x32.lib"
  boxes=""
  reset="{rst_n: 0}"
  clocks="[core_clk]"
  guards=""
fi
lib_options=$(for lib in $libs; do echo --lib $lib; done)
sources=$(python3 -c "import json; print(' '.join(json.load(open('designs/$top.json'))['files']))")

# Slice stand-in
# Both designs read the one stand-in, so its registers pair by name.
stand_in=""
if [ -n "${PROOF_SLICE:-}" ]; then
  [ "$top" = tmu_top ] || fail "a slice stand-in needs tmu_top"
  [ -f "$PROOF_SLICE" ] || fail "no stand-in $PROOF_SLICE"
  stand_in=$(readlink -f "$PROOF_SLICE")
  sources=$(echo $sources | sed "s# rtl/slice/tmu_slice.sv # #")
  boxes="--blackbox tmu_slice_open"
fi

# References of both, the copy lowered to gate cells
gatesyn ref --top $top $lib_options $boxes --remove-port scan_out -o "$work/in/ref.v" \
  $(for f in $sources; do echo "$repo/$f"; done) $stand_in > "$work/ref.log" 2>&1 || fail "reference of the RTL"
gatesyn ref --top $top $lib_options $boxes --remove-port scan_out -o "$work/in/copy.v" \
  $(for f in $sources; do echo "$work/copy/$f"; done) $stand_in > "$work/copy.log" 2>&1 || fail "reference of the copy"
cd "$work"
yosys -q -p "$(for lib in $libs; do echo "read_liberty -lib $lib;"; done) read_verilog -sv in/ref.v.boxes;
  read_verilog -sv -icells in/copy.v; hierarchy -top $top; proc; techmap; setundef -zero; opt_clean;
  write_verilog -noattr -noexpr in/copy_gates.v" > lower.log 2>&1 || fail "copy not lowered"

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/copy_gates.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: reset
reset: $reset
reset_cycles: 8
clock: $clocks
$guards
constants: {scan_en: 0, test_mode: 0}
coarse_cells: true
fine_cells: both
golden_x: free
threads: 4
budget_wall_s: ${PROOF_BUDGET:-900}
report_json: report.json
log_file: eq.log
${PROOF_JOB_EXTRA:-}
JOB

eqcheck --config job.yaml > run.out 2>&1
status=$?
echo "$top  exit $status  $(grep -h 'Verdict' run.out | tail -n 1 | sed 's/.*Verdict/Verdict/')"
exit $status
