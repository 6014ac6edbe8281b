# ------------------------------------------------------------------
# tmu_top_func.sdc    Top level constraints, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period   740.74
set fabric_period 1000.0

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation, so the
# clock gates follow their enables and the scan muxes pass functional data.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------

# Every port budget counts from the mean clock arrival at the registers,
# from the ideal edge, so the outside clock stands at the mean itself and
# no port path gets common-path credit from a register of this level. A
# session with several corners loaded (the repair stages) has no one mean.
# There the inputs count from the register nearest it (at_mean_arrival),
# and the repair stage moves their slack to each corner's mean itself.
# The outputs there take the latest corner mean for setup and the
# earliest for hold, which is exact at the corners that bind them (SS
# setup, FF hold) and optimistic at the others.
proc port_means {clock} {
  if {![catch {mean_clock_arrival $clock} mean]} {
    return [list [list -clock $clock] $mean $mean $mean]
  }
  set means [lmap scene [sta::scenes] { mean_clock_arrival $clock [$scene name] }]
  return [list [at_mean_arrival $clock] 0.0 [tcl::mathfunc::max {*}$means] [tcl::mathfunc::min {*}$means]]
}
lassign [port_means core_clk] core_inputs core_mean core_late core_early
set core_test_max  [expr {0.20 * $core_period}]

# Posting link
set_input_delay  {*}$core_inputs -max [expr {480.0 + $core_mean}] [get_ports {post_valid post_data[*]}]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports {post_valid post_data[*]}]
set_output_delay -clock core_clk -max [expr {480.0 - $core_late}] [get_ports post_ready]
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}]  [get_ports post_ready]

# Result link
set_input_delay  {*}$core_inputs -max [expr {480.0 + $core_mean}] [get_ports res_ready]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports res_ready]
set_output_delay -clock core_clk -max [expr {480.0 - $core_late}] [get_ports {res_valid res_data[*]}]
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}]  [get_ports {res_valid res_data[*]}]

# Unexpected-message output
set_input_delay  {*}$core_inputs -max [expr {330.0 + $core_mean}] [get_ports unx_ready]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports unx_ready]
set_output_delay -clock core_clk -max [expr {330.0 - $core_late}] [get_ports {unx_valid unx_data[*]}]
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}]  [get_ports {unx_valid unx_data[*]}]

# Test controls and chain starts, in the first slice
set_input_delay  {*}$core_inputs -max [expr {$core_test_max + $core_mean}] [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]            [get_ports {scan_en test_mode scan_in[*]}]

# ------------------------------------------------------------------
# fabric_clk interfaces
# ------------------------------------------------------------------

# The same for the fabric clock
lassign [port_means fabric_clk] fabric_inputs fabric_mean fabric_late fabric_early
set fabric_test_max  [expr {0.20 * $fabric_period}]

# Header link
set_input_delay  {*}$fabric_inputs -max [expr {400.0 + $fabric_mean}] [get_ports {hdr_valid hdr_flit[*]}]
set_input_delay  {*}$fabric_inputs -min [expr {0.0 + $fabric_mean}]   [get_ports {hdr_valid hdr_flit[*]}]
set_output_delay -clock fabric_clk -max [expr {400.0 - $fabric_late}] [get_ports hdr_credit]
set_output_delay -clock fabric_clk -min [expr {0.0 - $fabric_early}]  [get_ports hdr_credit]

# Chain ends, after the top's own fabric flops
set_output_delay -clock fabric_clk -max [expr {$fabric_test_max - $fabric_late}] [get_ports {scan_out[*]}]
set_output_delay -clock fabric_clk -min [expr {0.0 - $fabric_early}]              [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ------------------------------------------------------------------

set crossing_bound 740.0

# Header FIFO pointers, FIFO words and reset bits cross to the asynchronous
# core_clk. Bound each path to one core cycle so that the bits of a Gray
# pointer are never sampled more than one code apart.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Read pointer and read-side reset state cross back to fabric_clk, bounded
# for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The clocks have no fixed phase, so a hold check between them has no
# meaning. The synchronizers take care of the capture.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# No hold check from core_clk to fabric_clk either, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The reset pins assert asynchronously and are released through
# synchronizers in each domain. Bound the pin-to-synchronizer and
# pin-to-handshake-gate paths instead of giving the pins a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# Removal and hold from an asynchronous pin have no reference edge.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
