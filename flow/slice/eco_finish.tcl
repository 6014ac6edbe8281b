# ----------------------------------------------------------------------
# eco_finish.tcl    Refill, extraction and timing of the ECO slice
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set dir   $::env(STAGE_DIR)
set name  $::env(DESIGN_NAME)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------
# Refill of the cut fillers
# ----------------------------------------------------------------------

# Two-site fillers first, a one-site filler for an odd remainder
set refill_count 0
set file [open $dir/refills.txt]
while {[gets $file refill] >= 0} {
  lassign $refill x_start x_end row_y orient flavor
  set x $x_start
  while {$x < $x_end} {
    set sites [expr {($x_end - $x) / $site_width}]
    set cell [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$flavor" : "FILLERxp5_ASAP7_75t_$flavor"}]
    set master [[ord::get_db] findMaster $cell]
    incr refill_count
    set filler [odb::dbInst_create $block $master eco_reserved_fill_$refill_count]
    $filler setOrient $orient
    $filler setLocation $x $row_y
    $filler setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
}
close $file

# A database read from DEF keeps no supply rules: the pdn stage's again
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set violations 0
set file [open $dir/route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $file
# M2 is the lowest signal layer: the changed nets reach M1 by vias only
set m1_wires 0
set shape [odb::dbShape]
set file [open $dir/changed_nets.txt]
while {[gets $file net_name] >= 0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
      incr m1_wires
      puts "m1_wire        $net_name"
    }
  }
}
close $file

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted       [$net getName]"
  }
}

write_db $dir/$name.odb
write_def $dir/$name.def
write_verilog $dir/$name.v

extract_layout $dir/$name.spef
source $::env(FLOW_DIR)/slice/eco_hit_paths.tcl
hit_report $dir/hit_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/final_limits.rpt
set limit_misses 0
set file [open $dir/final_limits.rpt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} { incr limit_misses }
}
close $file
stage_report final
corner_report final

set changed 0
set file [open $dir/changed_nets.txt]
while {[gets $file line] >= 0} {
  incr changed
}
close $file
set file [open $dir/gates.txt]
set added_gates [string trim [read $file]]
close $file
set removed 0
set file [open $dir/removed_fillers.txt]
while {[gets $file line] >= 0} {
  incr removed
}
close $file

set figures [open $dir/eco_figures.txt w]
puts $figures [format "%-22s %10d" gates_added $added_gates]
puts $figures [format "%-22s %10d" fillers_removed $removed]
puts $figures [format "%-22s %10d" fillers_added $refill_count]
puts $figures [format "%-22s %10d" nets_routed $changed]
puts $figures [format "%-22s %10d" m1_wire_shapes $m1_wires]
puts $figures [format "%-22s %10d" limit_misses $limit_misses]
puts $figures [format "%-22s %10d" router_violations $violations]
puts $figures [format "%-22s %10d" unrouted_nets $unrouted]
close $figures

if {$violations > 0 || $unrouted > 0 || $m1_wires > 0 || $limit_misses > 0} {
  error "eco: $violations router violations, $unrouted unrouted nets, $m1_wires M1 wire shapes, $limit_misses slew, load or fanout misses"
}
