# ------------------------------------------------------------------
# tmu_top.limits.toml    Top level sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the top estimate of 15,000

[timing]
max_delay_ns = 0.74                # crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.74074           # 1.35 GHz
uncertainty_ns = [0.008, 0.0222]   # hold 8 ps, setup 3%

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Header link, west edge, fabric clock
# ------------------------------------------------------------------

[[timing.port]]
name     = ["hdr_valid", "hdr_flit*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["hdr_credit"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------
# Posting and result links, east edge, core clock
# ------------------------------------------------------------------

[[timing.port]]
name     = ["post_valid", "post_data*", "res_ready"]
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = ["post_ready", "res_valid", "res_data*"]
modes     = ["func"]
output_ns = [0.0, 0.480]

# ------------------------------------------------------------------
# Unexpected-message output, east edge, core clock
# ------------------------------------------------------------------

[[timing.port]]
name     = ["unx_ready"]
modes    = ["func"]
input_ns = [0.0, 0.330]            # no input budget given: the output's is used

[[timing.port]]
name      = ["unx_valid", "unx_data*"]
modes     = ["func"]
output_ns = [0.0, 0.330]

# ------------------------------------------------------------------
# Test ports in functional mode, every port in scan shift
# ------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------
# Drivers and loads, every port and mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Layers and IR drop
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"             # M8 and M9 carry power only

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

# ------------------------------------------------------------------
# Throughput and latency from the workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_search_interval_cycles"
max    = 76

[[goal]]
figure = "bench_result_latency_cycles"
max    = 76

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Two rows of four slices at 62% start utilization, channels of at
# most 12 um, a spine of about 40 um and a 2:1 outline
[[goal]]
figure = "die_area_um2"
max    = 168000
