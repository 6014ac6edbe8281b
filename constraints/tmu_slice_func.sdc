# ------------------------------------------------------------------
# tmu_slice_func.sdc    Slice partition constraints, functional mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

set core_period 740.74

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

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

# Left out while the slice's timing views are written, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5.0 [all_outputs]
}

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

# Every slice pin is registered within 10 um on both sides, at the spine
# register of the top and at the slice register. 60% of the cycle is given
# to the top side (spine register, spine wire and its setup) and 40% to the
# slice side, in both directions.
set core_reference [at_mean_arrival core_clk]
set outside_max    [expr {0.60 * $core_period}]

# Reset
set_input_delay  {*}$core_reference -max $outside_max [get_ports rst_n]
set_input_delay  {*}$core_reference -min 0.0          [get_ports rst_n]

# Search command
set search_inputs [get_ports {srch_valid srch_renumber srch_key[*]}]
set_input_delay  {*}$core_reference -max $outside_max $search_inputs
set_input_delay  {*}$core_reference -min 0.0          $search_inputs

# Insert
set insert_inputs  [get_ports {ins_valid ins_entry[*] ins_handle[*] ins_stamp[*]}]
set insert_outputs [get_ports {ins_ready ins_credit_valid ins_credit_count[*]}]
set_input_delay  {*}$core_reference -max $outside_max $insert_inputs
set_input_delay  {*}$core_reference -min 0.0          $insert_inputs
set_output_delay {*}$core_reference -max $outside_max $insert_outputs
set_output_delay {*}$core_reference -min 0.0          $insert_outputs

# Winner
set winner_outputs [get_ports {win_valid win_hit win_stamp[*] win_handle[*]}]
set_output_delay {*}$core_reference -max $outside_max $winner_outputs
set_output_delay {*}$core_reference -min 0.0          $winner_outputs

# Consume and release
set consume_inputs [get_ports {cons_valid cons_take cons_stamp[*]}]
set_input_delay  {*}$core_reference -max $outside_max $consume_inputs
set_input_delay  {*}$core_reference -min 0.0          $consume_inputs

# Configuration
set config_inputs [get_ports {cfg_valid cfg_threshold[*]}]
set_input_delay  {*}$core_reference -max $outside_max $config_inputs
set_input_delay  {*}$core_reference -min 0.0          $config_inputs

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_reference -max $outside_max $test_inputs
set_input_delay  {*}$core_reference -min 0.0          $test_inputs
set_output_delay {*}$core_reference -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0          [get_ports {scan_out[*]}]
