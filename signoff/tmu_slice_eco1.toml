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

# Every free site of the routed slice holds a filler, so the new gates
# replace fillers. The list is the ECO stage's removed_fillers.txt.
[frozen]
start  = "build/slice/layout/tmu_slice.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M1"]
except = [
  "FILLER_110_567", "FILLER_110_569", "FILLER_110_571", "FILLER_110_573", "FILLER_111_441",
  "FILLER_111_443", "FILLER_111_445", "FILLER_112_567", "FILLER_112_569", "FILLER_112_571",
  "FILLER_112_573", "FILLER_113_446", "FILLER_113_448", "FILLER_113_450", "FILLER_113_572",
  "FILLER_113_574", "FILLER_113_576", "FILLER_115_571", "FILLER_115_573", "FILLER_115_575",
  "FILLER_115_577", "FILLER_116_421", "FILLER_116_423", "FILLER_116_425", "FILLER_116_427",
  "FILLER_119_422", "FILLER_119_424", "FILLER_119_426", "FILLER_206_574", "FILLER_206_576",
  "FILLER_206_578", "FILLER_209_572", "FILLER_209_574", "FILLER_209_576", "FILLER_243_1444",
  "FILLER_243_1446", "FILLER_243_1448", "FILLER_244_1443", "FILLER_244_1445", "FILLER_244_1447",
  "FILLER_244_1449", "FILLER_245_421", "FILLER_245_423", "FILLER_245_425", "FILLER_245_427",
  "FILLER_245_429", "FILLER_245_431", "FILLER_249_1451", "FILLER_249_1453", "FILLER_249_1455",
  "FILLER_253_1443", "FILLER_253_1445", "FILLER_253_1447", "FILLER_254_1398", "FILLER_254_1400",
  "FILLER_254_1402", "FILLER_255_1399", "FILLER_255_1401", "FILLER_255_1403", "FILLER_256_1448",
  "FILLER_256_1450", "FILLER_256_1452", "FILLER_256_1454", "FILLER_256_1456", "FILLER_256_1458",
  "FILLER_257_422", "FILLER_257_424", "FILLER_257_426", "FILLER_257_428", "FILLER_259_1408",
  "FILLER_259_1410", "FILLER_259_1412", "FILLER_259_428", "FILLER_259_430", "FILLER_259_432",
  "FILLER_261_1388", "FILLER_261_1390", "FILLER_261_1392", "FILLER_261_1394", "FILLER_263_1387",
  "FILLER_263_1389", "FILLER_263_1391", "FILLER_263_1393", "FILLER_263_1395", "FILLER_263_1397",
  "FILLER_281_1453", "FILLER_281_1455", "FILLER_281_1457", "FILLER_281_1459", "FILLER_281_1461",
  "FILLER_281_1463", "FILLER_281_535", "FILLER_281_537", "FILLER_281_539", "FILLER_281_541",
  "FILLER_282_536", "FILLER_282_538", "FILLER_282_540", "FILLER_283_1395", "FILLER_283_1397",
  "FILLER_283_1399", "FILLER_285_1393", "FILLER_285_1395", "FILLER_285_1397", "FILLER_285_1399",
  "FILLER_364_748", "FILLER_364_750", "FILLER_364_752", "FILLER_366_755", "FILLER_366_757",
  "FILLER_366_759",
]
reason = "fillers removed under the 34 new gates of the reserved-tag rule; each cut filler's remainder is refilled"

# ECO targets: no start cell moved, at most 64 cells added
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 64
