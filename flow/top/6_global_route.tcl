# ----------------------------------------------------------------------
# 6_global_route.tcl    Top global route, overflow check, repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/masters.tcl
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

# Total overflow of the last congestion report in a route's output
proc final_overflow {text} {
  set overflow ""
  set in_report 0
  foreach line [split $text "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set in_report 1
      set overflow ""
    } elseif {$in_report && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
      set in_report 0
    }
  }
  return $overflow
}

# A route whose output holds no congestion report fails like one with
# overflow, and its figures are kept for the diagnosis. The router writes
# the congestion report file only when there is overflow.
proc check_overflow {text step} {
  set overflow [final_overflow $text]
  if {$overflow eq ""} {
    error "global route: no congestion report after $step, overflow unknown"
  }
  if {$overflow != 0} {
    error "global route: $overflow tracks over capacity after $step, detailed routing not started"
  }
}

file delete -force $dir/overflow.txt

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals on M2 to M7, M1 only inside the cells; M8 and M9 carry power
# only. The spine holds every top cell, so M2 and M3 there also carry
# the cells' own wiring and get the larger cut.
set_routing_layers -signal M2-M7 -clock M2-M7
set ::cuts {0.35 0.25 0.20}

# The router accepts a route that ends with a few edges over capacity,
# as long as they have free tracks, and says so only in its report. The
# stage reads that report and stops on any overflow. Such leftovers of 1
# to 16 tracks moved about the spine from run to run, so a route that
# keeps some is made again with every cut 0.05 smaller, at most five
# times. One track at the east end of the spine outlasted the fourth
# route and cleared at the sixth. Nets are routed without timing: routed by slack, the rounds
# ended early with tracks over.
proc route_until_clean {step report} {
  for {set try 0} {$try <= 5} {incr try} {
    lassign $::cuts m2 m3 upper
    set_global_routing_layer_adjustment M2 $m2
    set_global_routing_layer_adjustment M3 $m3
    set_global_routing_layer_adjustment M4-M7 $upper
    tee -variable ::route_output [list global_route -congestion_report_file $report \
      -congestion_iterations 100 -critical_nets_percentage 0 -verbose]
    set overflow [final_overflow $::route_output]
    set file [open $::env(STAGE_DIR)/overflow.txt a]
    puts $file [format "%-22s %10s   cuts %s" overflow_$step [expr {$overflow eq "" ? "unread" : $overflow}] $::cuts]
    close $file
    if {$overflow eq "" || $overflow == 0} { break }
    set ::cuts [lmap cut $::cuts { format %.2f [expr {max(0.0, $cut - 0.05)}] }]
  }
}

route_until_clean first_route $dir/congestion.rpt
write_db $dir/${name}_first.odb
check_overflow $::route_output first_route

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
read_sdc $::env(SDC_FILE)
stage_report global_route
corner_report global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental

# The incremental update prints no congestion report, so the final
# guides come from a fresh route whose report is read.
route_until_clean repair $dir/congestion_repair.rpt

# Hold once more on the fresh routes. They left a few FIFO shift paths
# 2 to 3 ps short of hold at FF, past the margin of the first pass.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental
route_until_clean hold $dir/congestion_hold.rpt

check_placement
estimate_parasitics -global_routing
stage_report global_repair
master_report global_repair
corner_report global_repair
write_db $dir/$name.odb
write_def $dir/$name.def
check_overflow $::route_output repair
