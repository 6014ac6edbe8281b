# ----------------------------------------------------------------------
# 7_detail_route.tcl    Top detailed route and its checks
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

set dir  $::env(STAGE_DIR)
set name $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Kept whatever the checks say, for the diagnosis; the stage's own
# database is written only once they pass.
write_db $dir/${name}_routed.odb
write_def $dir/$name.def

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Violations left in the router's report, one entry each
set violations 0
set channel [open $dir/route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $channel

# Signal nets with pins but no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted       [$net getName]"
  }
}
set wiring_faults [check_wiring]

estimate_parasitics -placement
set figures [open $dir/route_figures.txt w]
puts $figures [format "%-22s %10d" router_violations $violations]
puts $figures [format "%-22s %10d" unrouted_nets $unrouted]
puts $figures [format "%-22s %10d" wiring_faults $wiring_faults]
close $figures

if {$violations > 0 || $unrouted > 0 || $wiring_faults > 0} {
  error "route: $violations router violations, $unrouted unrouted nets, $wiring_faults wiring faults"
}
write_db $dir/$name.odb
