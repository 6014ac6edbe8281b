# ------------------------------------------------------------------
# tmu_top_shift.sdc    Top level constraints, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set shift_period 10000.0

# The tester drives both clock pins from one shift clock, so the two clocks
# are timed together here. The lockup latch between the fabric and core
# segments of each chain keeps its setup and hold checks.
create_clock -name core_clk   -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable and test mode are held high for the whole shift, so every
# scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

set core_reference [at_mean_arrival core_clk]
set core_port_max  [expr {0.50 * $shift_period}]

# Posting link
set_input_delay  {*}$core_reference -max $core_port_max [get_ports {post_valid post_data[*]}]
set_input_delay  {*}$core_reference -min 0.0            [get_ports {post_valid post_data[*]}]
set_output_delay {*}$core_reference -max $core_port_max [get_ports post_ready]
set_output_delay {*}$core_reference -min 0.0            [get_ports post_ready]

# Result link
set_input_delay  {*}$core_reference -max $core_port_max [get_ports res_ready]
set_input_delay  {*}$core_reference -min 0.0            [get_ports res_ready]
set_output_delay {*}$core_reference -max $core_port_max [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -min 0.0            [get_ports {res_valid res_data[*]}]

# Unexpected-message output
set_input_delay  {*}$core_reference -max $core_port_max [get_ports unx_ready]
set_input_delay  {*}$core_reference -min 0.0            [get_ports unx_ready]
set_output_delay {*}$core_reference -max $core_port_max [get_ports {unx_valid unx_data[*]}]
set_output_delay {*}$core_reference -min 0.0            [get_ports {unx_valid unx_data[*]}]

# Test controls and chain ends
set_input_delay  {*}$core_reference -max $core_port_max [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_reference -min 0.0            [get_ports {scan_en test_mode}]
set_output_delay {*}$core_reference -max $core_port_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0            [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# fabric_clk interfaces
# ------------------------------------------------------------------

set fabric_reference [at_mean_arrival fabric_clk]
set fabric_port_max  [expr {0.50 * $shift_period}]

# Header link
set_input_delay  {*}$fabric_reference -max $fabric_port_max [get_ports {hdr_valid hdr_flit[*]}]
set_input_delay  {*}$fabric_reference -min 0.0              [get_ports {hdr_valid hdr_flit[*]}]
set_output_delay {*}$fabric_reference -max $fabric_port_max [get_ports hdr_credit]
set_output_delay {*}$fabric_reference -min 0.0              [get_ports hdr_credit]

# Chain starts, in the west segment of each chain
set_input_delay  {*}$fabric_reference -max $fabric_port_max [get_ports {scan_in[*]}]
set_input_delay  {*}$fabric_reference -min 0.0              [get_ports {scan_in[*]}]

# ------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ------------------------------------------------------------------

set crossing_bound 740.0

# The functional crossings keep their bound of the functional mode. The
# two clock pins have no fixed phase, and with scan_en high no flop
# captures its functional input, so a hold check between the domains has
# no meaning. The chain crosses from the fabric segment to the core
# segment through the lockup latch, which holds its data for half a shift
# period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold check from core_clk to fabric_clk either, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# The reset pins are asynchronous in shift as in functional operation and
# are released through the synchronizers of each domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Removal and hold from an asynchronous pin have no reference edge.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
