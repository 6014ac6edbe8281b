# ------------------------------------------------------------------
# tmu_slice.limits.toml    Slice partition sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000                      # twice the slice estimate of 25,000

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.74074           # 1.35 GHz
uncertainty_ns = [0.008, 0.0222]   # hold 8 ps, setup 3%

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Layers, IR drop and macro power
# ------------------------------------------------------------------

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0                  # slice share of the 3% per rail

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 62% start utilization: (2,932.5 um2 of cells at floorplan + 7,182.9
# um2 of macros) / 0.62 = 16,315 um2, with room for tap cells, a
# register stage of about 100 um2 and rounding to rows and sites
[[goal]]
figure = "die_area_um2"
max    = 16700
