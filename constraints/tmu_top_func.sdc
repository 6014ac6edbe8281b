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

# Port budgets count from the mean clock arrival at the registers. In a
# session of one corner (sign-off, the views, flat timing) the input
# delays add that corner's mean to the budget and launch from the ideal
# edge, so the outside clock stands at the mean itself. A session with
# several corners loaded (the repair stages) has no one mean, and the
# inputs there count from the register nearest it (at_mean_arrival), whose
# own clock path takes the 5 % derates early and late: that reading is the
# more pessimistic by about 5 % of the insertion on either side. Outputs
# count from that register in every session.
set core_reference [at_mean_arrival core_clk]
if {[catch {mean_clock_arrival core_clk} core_mean]} {
  set core_inputs $core_reference
  set core_mean   0.0
} else {
  set core_inputs [list -clock core_clk]
}
set core_test_max  [expr {0.20 * $core_period}]

# Posting link
set_input_delay  {*}$core_inputs -max [expr {480.0 + $core_mean}] [get_ports {post_valid post_data[*]}]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports {post_valid post_data[*]}]
set_output_delay {*}$core_reference -max 480.0 [get_ports post_ready]
set_output_delay {*}$core_reference -min 0.0   [get_ports post_ready]

# Result link
set_input_delay  {*}$core_inputs -max [expr {480.0 + $core_mean}] [get_ports res_ready]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports res_ready]
set_output_delay {*}$core_reference -max 480.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -min 0.0   [get_ports {res_valid res_data[*]}]

# Unexpected-message output
set_input_delay  {*}$core_inputs -max [expr {330.0 + $core_mean}] [get_ports unx_ready]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]   [get_ports unx_ready]
set_output_delay {*}$core_reference -max 330.0 [get_ports {unx_valid unx_data[*]}]
set_output_delay {*}$core_reference -min 0.0   [get_ports {unx_valid unx_data[*]}]

# Test controls and chain starts, in the first slice
set_input_delay  {*}$core_inputs -max [expr {$core_test_max + $core_mean}] [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_inputs -min [expr {0.0 + $core_mean}]            [get_ports {scan_en test_mode scan_in[*]}]

# ------------------------------------------------------------------
# fabric_clk interfaces
# ------------------------------------------------------------------

# The same for the fabric clock
set fabric_reference [at_mean_arrival fabric_clk]
if {[catch {mean_clock_arrival fabric_clk} fabric_mean]} {
  set fabric_inputs $fabric_reference
  set fabric_mean   0.0
} else {
  set fabric_inputs [list -clock fabric_clk]
}
set fabric_test_max  [expr {0.20 * $fabric_period}]

# Header link
set_input_delay  {*}$fabric_inputs -max [expr {400.0 + $fabric_mean}] [get_ports {hdr_valid hdr_flit[*]}]
set_input_delay  {*}$fabric_inputs -min [expr {0.0 + $fabric_mean}]   [get_ports {hdr_valid hdr_flit[*]}]
set_output_delay {*}$fabric_reference -max 400.0 [get_ports hdr_credit]
set_output_delay {*}$fabric_reference -min 0.0   [get_ports hdr_credit]

# Chain ends, after the top's own fabric flops
set_output_delay {*}$fabric_reference -max $fabric_test_max [get_ports {scan_out[*]}]
set_output_delay {*}$fabric_reference -min 0.0              [get_ports {scan_out[*]}]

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
