# ------------------------------------------------------------------
# tmu_slice_eco1.toml    Slice after the reserved-tag ECO
# ------------------------------------------------------------------

include = "signoff/tmu_slice.limits.toml"
design  = "designs/tmu_slice_eco1.json"

# ------------------------------------------------------------------
# Netlists and layout
# ------------------------------------------------------------------

# The patched RTL's synthesis is the reference of equivalence. Layout
# and GDS are the ECO stage's, on release 1.2's routed database.
[files]
synth = "build/eco1/slice/synth/tmu_slice.v"
def   = "build/eco1/slice/layout/tmu_slice.def"
gds   = "build/eco1/slice/layout/tmu_slice.gds"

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

# ------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# The check counts no filler. A new gate's pin is reached from M2 by an
# M1-M2 via, which counts as a change of M1, so the nets of the change
# are listed: the new gates' nets and those whose pins changed, as the
# ECO stage's changed_nets.txt gives them. The stage itself fails on any
# M1 wire of these nets.
[frozen]
start  = "build/slice/layout/tmu_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M1"]
except = [
  "_02010_", "eco_reserved_hit_net_0_0", "eco_reserved_hit_net_0_1",
  "eco_reserved_hit_net_0_2", "eco_reserved_hit_net_0_3", "eco_reserved_hit_net_0_4",
  "eco_reserved_hit_net_0_5", "eco_reserved_hit_net_0_6", "eco_reserved_hit_net_0_7",
  "eco_reserved_hit_net_1_0", "eco_reserved_hit_net_1_1", "eco_reserved_hit_net_1_2",
  "eco_reserved_hit_net_1_3", "eco_reserved_hit_net_1_4", "eco_reserved_hit_net_1_5",
  "eco_reserved_hit_net_1_6", "eco_reserved_hit_net_1_7", "eco_reserved_key_net",
  "eco_reserved_key_net_0", "eco_reserved_key_net_1", "eco_reserved_nand_net_0_0",
  "eco_reserved_nand_net_0_1", "eco_reserved_nand_net_0_2", "eco_reserved_nand_net_0_3",
  "eco_reserved_nand_net_0_4", "eco_reserved_nand_net_0_5", "eco_reserved_nand_net_0_6",
  "eco_reserved_nand_net_0_7", "eco_reserved_nand_net_1_0", "eco_reserved_nand_net_1_1",
  "eco_reserved_nand_net_1_2", "eco_reserved_nand_net_1_3", "eco_reserved_nand_net_1_4",
  "eco_reserved_nand_net_1_5", "eco_reserved_nand_net_1_6", "eco_reserved_nand_net_1_7",
  "net9721", "u_row_store.g_channel[0].u_channel/_01104_", "u_row_store.g_channel[0].u_channel/_01168_",
  "u_row_store.g_channel[0].u_channel/_01232_", "u_row_store.g_channel[0].u_channel/_01296_", "u_row_store.g_channel[0].u_channel/_01360_",
  "u_row_store.g_channel[0].u_channel/_01424_", "u_row_store.g_channel[0].u_channel/_01488_", "u_row_store.g_channel[0].u_channel/_01552_",
  "u_row_store.g_channel[0].u_channel/_05903_", "u_row_store.g_channel[0].u_channel/_05964_", "u_row_store.g_channel[0].u_channel/_06053_",
  "u_row_store.g_channel[0].u_channel/_06118_", "u_row_store.g_channel[0].u_channel/_06209_", "u_row_store.g_channel[0].u_channel/_06274_",
  "u_row_store.g_channel[0].u_channel/_06364_", "u_row_store.g_channel[0].u_channel/_06451_", "u_row_store.g_channel[1].u_channel/_01104_",
  "u_row_store.g_channel[1].u_channel/_01168_", "u_row_store.g_channel[1].u_channel/_01232_", "u_row_store.g_channel[1].u_channel/_01296_",
  "u_row_store.g_channel[1].u_channel/_01360_", "u_row_store.g_channel[1].u_channel/_01424_", "u_row_store.g_channel[1].u_channel/_01488_",
  "u_row_store.g_channel[1].u_channel/_01552_", "u_row_store.g_channel[1].u_channel/_05887_", "u_row_store.g_channel[1].u_channel/_05979_",
  "u_row_store.g_channel[1].u_channel/_06065_", "u_row_store.g_channel[1].u_channel/_06128_", "u_row_store.g_channel[1].u_channel/_06217_",
  "u_row_store.g_channel[1].u_channel/_06391_", "u_row_store.g_channel[1].u_channel/_06478_",
]
reason = "the 68 nets of the reserved-tag gates: new M1-M2 vias on the new gates' pins, no M1 wire"

# ECO targets: no start cell moved, at most 64 logic cells added
# (fillers are not counted)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 64
