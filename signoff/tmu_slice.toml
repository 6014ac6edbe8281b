# ------------------------------------------------------------------
# tmu_slice.toml    Slice partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/tmu_slice.limits.toml"
design  = "designs/tmu_slice.json"

# ------------------------------------------------------------------
# Netlists and layout
# ------------------------------------------------------------------

[files]
synth = "build/slice/synth/tmu_slice.v"
def   = "build/slice/layout/tmu_slice.def"
gds   = "build/slice/layout/tmu_slice.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_slice_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every slice pin meets a register within 10 um on both sides. The top's
# spine register, the spine wire and its setup take 60% of the cycle, the
# slice register and its pin wire the other 40%.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["model/cells/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/cells/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a port of both levels for the test modes; the slice has no asynchronous reset or clock mux for it to bypass"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched at layout; scan_out is tied low in the RTL"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
