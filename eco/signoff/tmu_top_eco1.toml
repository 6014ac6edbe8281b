# ------------------------------------------------------------------
# tmu_top_eco1.toml    Top with the reserved-tag slice
# ------------------------------------------------------------------

include = "signoff/tmu_top.limits.toml"
design  = "designs/tmu_top_eco1.json"

# Proofs and simulations of the whole top take the longest, so every
# tool's time-out is doubled.
patience = 2

# Sign-off run of the ECO slice that this top takes; a release run names
# its own with -D slice_run=FOLDER
[vars]
slice_run = "build/signoff_make/tmu_slice_eco1"

# ------------------------------------------------------------------
# Netlists and layout
# ------------------------------------------------------------------

# The top's netlist and layout are release 1.2's, unchanged: the DEF is
# a copy in the ECO's folder, and the GDS is merged there with the ECO's
# slice GDS.
[files]
synth = "build/top/synth/tmu_top.v"
def   = "build/eco1/top/tmu_top.def"
gds   = "build/eco1/top/tmu_top.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_top_shift.sdc"]

# ------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["model/cells/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/cells/fakeram7_256x32.sv"]

[[macro]]
name   = "tmu_slice"
lef    = "build/eco1/slice/views/tmu_slice_cut.lef"   # supply pins cut at the rail pitch (flow/common/views.tcl)
gds    = "build/eco1/slice/layout/tmu_slice.gds"
lib    = { slow = "build/eco1/slice/views/tmu_slice_SS.lib", typical = "build/eco1/slice/views/tmu_slice_TT.lib", fast = "build/eco1/slice/views/tmu_slice_FF.lib" }
report = "$slice_run/report.json"

# ------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cdc_fifo.write_gray*"]
gated_by = ["u_reset_control.u_fabric_run_core.second_stage*"]
reason   = "Gray-coded FIFO write pointer into core_clk, one bit changes per write; the core copy is cleared by the synchronized fabric reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cdc_fifo.read_gray*"]
gated_by = ["u_reset_control.u_fabric_run.second_stage*", "u_reset_control.u_read_reset_fabric.second_stage*"]
reason   = "Gray-coded FIFO read pointer back into fabric_clk for the full flag and the credit return; cleared by the fabric write reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reset_control.u_fabric_run_core.second_stage*"]
gated_by = ["u_reset_control.u_fabric_run.second_stage*"]
reason   = "read side reset state back into fabric_clk, so that the write side leaves reset after the read side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.gen_entry*"]
reason = "FIFO words, read in core_clk only after the write pointer that covers them has crossed through its synchroniser"

# Shift first, because this entry leaves out the main mode
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "the tester holds both reset pins high for the whole scan shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by a reset synchronizer and a bit synchronizer in every domain that it clears"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the fabric_clk and core_clk segments of each scan chain"

[[allow]]
what   = "unread_input"
names  = [
  "post_data[80]", "post_data[81]", "post_data[82]", "post_data[83]", "post_data[84]", "post_data[85]",
  "post_data[86]", "post_data[87]", "post_data[88]", "post_data[89]", "post_data[90]", "post_data[91]",
  "post_data[92]", "post_data[93]", "post_data[94]", "post_data[95]", "post_data[96]", "post_data[97]",
  "post_data[98]", "post_data[99]", "post_data[100]", "post_data[101]", "post_data[102]", "post_data[103]",
  "post_data[104]", "post_data[105]", "post_data[106]", "post_data[107]", "post_data[108]", "post_data[109]",
  "post_data[110]", "post_data[111]", "post_data[112]", "post_data[113]", "post_data[114]", "post_data[115]",
  "post_data[116]", "post_data[117]", "post_data[118]", "post_data[119]", "post_data[120]", "post_data[121]",
  "post_data[122]", "post_data[123]",
]
reason = "bits 123:80 of a posting word carry no field of a post or a configuration write"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the top's own segment of each chain is stitched between the last slice and scan_out at layout; the slices' scan_out is tied low in the RTL"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# The ECO leaves the top's own layout as it is: every cell, wire and via
[frozen]
start  = "build/top/layout/tmu_top.def"
keep   = ["ports", "netlist", "placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the reserved-tag ECO changes only the inside of the slice"
