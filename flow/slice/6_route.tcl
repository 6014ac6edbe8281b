# ----------------------------------------------------------------------
# 6_route.tcl    Slice global and detailed routing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_opt_config -limit_sizing_leakage 3

set dir  $::env(STAGE_DIR)
set name $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals on M2 to M5, M1 only inside the cells. M2 and M4 run across the
# spine band and the channel mouths, where the placed slice is most
# crowded, and get the larger cut.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15

# A route left with overflow stops the stage before detailed routing.
# Rounds that no longer gain end the route early, and its database and
# congestion report are kept for the diagnosis.
set failed [catch {
  global_route -congestion_report_file $dir/congestion.rpt -verbose
} message]
write_db $dir/${name}_global.odb
write_def $dir/${name}_global.def
if {$failed} {
  error "route: global route left overflow, detailed routing not started: $message"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so the check finds
# nothing by construction and no diode is placed.
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts [format "antenna_nets   %d" $antennas]

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report global_route
corner_report global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

check_placement
estimate_parasitics -global_routing
stage_report global_repair
corner_report global_repair
write_db $dir/${name}_global.odb
write_def $dir/${name}_global.def

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# A call that leaves violations is followed by another, which goes on
# from its wires, up to three calls in all
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
  set violations 0
  set channel [open $dir/route_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $channel
  puts [format "route_call     %d violations %d" $call $violations]
  if {$violations == 0} { break }
}

write_db $dir/$name.odb
write_def $dir/$name.def
