# ----------------------------------------------------------------------
# eco.tcl    Timing repair on a routed database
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

set dir   $::env(STAGE_DIR)
set name  $::env(DESIGN_NAME)
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# ----------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
corner_report eco_before

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The resizer would time new cells on placement estimates, which read
# setup 100 ps worse than the extracted wires here. Hold misses are
# mended instead by delay buffers in front of each failing endpoint, sized
# from the extracted slack, in rounds of insertion, routing and
# extraction.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set margin    [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set step      12e-12
set hold_cell BUFx2_ASAP7_75t_L
set eco_count 0
set rounds    0

# Slack limits are in the SDC's unit (ps), path slacks in seconds
proc hold_misses {margin} {
  set misses [dict create]
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e12}]] {
      set pin_name [get_full_name [$path_end pin]]
      set slack [$path_end slack]
      if {![dict exists $misses $pin_name] || [dict get $misses $pin_name] > $slack} {
        dict set misses $pin_name $slack
      }
    }
  }
  return $misses
}

proc setup_slack {pin} {
  set slack 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -to $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  }
  return $slack
}

while {$rounds < 3} {
  set misses [hold_misses $margin]
  puts [format "eco_round      %d hold misses %d" $rounds [dict size $misses]]
  if {[dict size $misses] == 0} { break }
  incr rounds

  set touched [dict create]
  dict for {pin_name slack} $misses {
    set pin [get_pins $pin_name]
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    if {[setup_slack $pin] < $count * 3 * $step} {
      puts "eco_skip       $pin_name setup slack too small for $count buffers"
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    dict set touched [$net getName] $net
    for {set i 0} {$i < $count} {incr i} {
      incr eco_count
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$eco_count -net_name eco_hold_net_$eco_count
    }
  }
  if {[dict size $touched] == 0} { break }
  detailed_placement

  # Nets that lost a load, and nets on cells that the legalizer moved,
  # are routed again.
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $places $inst_name] && [dict get $places $inst_name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set touched [$net getName] $net
    }
    dict set places $inst_name [$inst getLocation]
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco_nets       %d" [dict size $touched]]
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Without a repair round the router's report is the input stage's
set drc_file $dir/route_drc.rpt
if {$rounds == 0} {
  set drc_file [file dirname $::env(INPUT_DB)]/route_drc.rpt
}
set violations 0
set channel [open $drc_file]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted       [$net getName]"
  }
}

corner_report eco_after
set figures [open $dir/eco_figures.txt w]
puts $figures [format "%-22s %10d" hold_buffers $eco_count]
puts $figures [format "%-22s %10d" eco_rounds $rounds]
puts $figures [format "%-22s %10d" router_violations $violations]
puts $figures [format "%-22s %10d" unrouted_nets $unrouted]
close $figures

write_db $dir/$name.odb
write_def $dir/$name.def
if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations router violations, $unrouted unrouted nets"
}
