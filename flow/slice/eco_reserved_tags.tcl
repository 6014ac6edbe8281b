# ----------------------------------------------------------------------
# eco_reserved_tags.tcl    Reserved-tag gates on the routed slice
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set dir   $::env(STAGE_DIR)
set name  $::env(DESIGN_NAME)
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

set channels 2
set columns  8

# ----------------------------------------------------------------------
# Hit paths before the change
# ----------------------------------------------------------------------

proc hit_register {channel column} {
  return "u_row_store.g_channel\[$channel\].u_channel/hit\[$column\]\$_SDFF_PP0_"
}

proc search_macro {channel column} {
  return "u_row_store.g_channel\[$channel\].u_channel/g_column\[$column\].u_macro.u_macro"
}

proc find_inst {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  return $inst
}

proc find_iterm {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no connected pin $pin_name"
  }
  return $iterm
}

# Worst slack at one pin for each corner, in ps
proc pin_slacks {pin_name delay} {
  set slacks {}
  foreach corner $::corners {
    set slack 1.0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -to [get_pins $pin_name] \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
    lappend slacks [format %.1f [expr {$slack * 1e12}]]
  }
  return $slacks
}

proc hit_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-8s %-7s %-24s %-24s" channel column "setup $::corners" "hold $::corners"]
  for {set channel 0} {$channel < $::channels} {incr channel} {
    for {set column 0} {$column < $::columns} {incr column} {
      set pin_name "[hit_register $channel $column]/D"
      puts $file [format "%-8d %-7d %-24s %-24s" $channel $column \
        [pin_slacks $pin_name max] [pin_slacks $pin_name min]]
    }
  }
  close $file
}

extract_layout $dir/${name}_before.spef
hit_report $dir/hit_paths_before.txt

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ----------------------------------------------------------------------
# Sites from fillers
# ----------------------------------------------------------------------

# Every free site of the routed slice holds a filler. A new gate takes
# the span of abutting fillers of one threshold flavor nearest to its
# target, only the fillers under that span are removed, and a filler
# that the span cuts leaves its remainder to be refilled.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fillers {}
set refills {}

proc filler_flavor {master_name} {
  return [expr {[string match *_SL $master_name] ? "SL" : "L"}]
}

# Fillers of the start database by row: {y x_min x_max name}
set filler_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
  set box [$inst getBBox]
  lappend filler_places [list [$box yMin] [$box xMin] [$box xMax] [$inst getName]]
}
set filler_places [lsort -integer -index 0 [lsort -integer -index 1 $filler_places]]
set destroyed [dict create]

# Filler runs in a window around a point: {y orient flavor x_start x_end {fillers}}
proc filler_runs {x y window} {
  set fillers {}
  foreach place $::filler_places {
    lassign $place filler_y x_min x_max filler_name
    if {abs($x_min - $x) > $window || abs($filler_y - $y) > $window} { continue }
    if {[dict exists $::destroyed $filler_name]} { continue }
    lappend fillers [list $filler_y $x_min $x_max [$::block findInst $filler_name]]
  }
  set runs {}
  set run {}
  foreach filler $fillers {
    lassign $filler filler_y x_min x_max inst
    set flavor [filler_flavor [[$inst getMaster] getName]]
    if {[llength $run] > 0} {
      lassign $run run_y orient run_flavor run_start run_end members
      if {$run_y == $filler_y && $run_end == $x_min && $run_flavor eq $flavor} {
        lappend members $inst
        set run [list $run_y $orient $run_flavor $run_start $x_max $members]
        continue
      }
      lappend runs $run
    }
    set run [list $filler_y [$inst getOrient] $flavor $x_min $x_max [list $inst]]
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Places one new gate near (x, y) and returns it
# A flavor given forces the gate's threshold flavor, else it takes the
# flavor of the fillers that it replaces
proc place_gate {gate_name cell x y {forced_flavor ""}} {
  set window 8000
  while {$window <= 64000} {
    set best {}
    set best_distance 1e12
    foreach run [filler_runs $x $y $window] {
      lassign $run run_y orient flavor run_start run_end members
      set cell_flavor [expr {$forced_flavor ne "" ? $forced_flavor : $flavor}]
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$cell_flavor]
      set width [$master getWidth]
      if {$run_end - $run_start < $width} { continue }
      # Site-aligned start nearest to the target inside the run
      set start [expr {$x - $width / 2}]
      set start [expr {$run_start + (($start - $run_start) / $::site_width) * $::site_width}]
      set start [expr {max($run_start, min($start, $run_end - $width))}]
      set d [distance $x $y [expr {$start + $width / 2}] $run_y]
      if {$d < $best_distance} {
        set best [list $master $start $run_y $orient $members]
        set best_distance $d
      }
    }
    if {[llength $best] > 0} { break }
    set window [expr {$window * 2}]
  }
  if {[llength $best] == 0} {
    error "eco: no filler span for $gate_name near $x $y"
  }
  lassign $best master start row_y orient members
  set end [expr {$start + [$master getWidth]}]

  # Fillers under the span go; the parts of cut fillers outside it are
  # refilled later
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMax] <= $start || [$box xMin] >= $end} { continue }
    set flavor [filler_flavor [[$filler getMaster] getName]]
    if {[$box xMin] < $start} {
      lappend ::refills [list [$box xMin] $start $row_y $orient $flavor]
    }
    if {[$box xMax] > $end} {
      lappend ::refills [list $end [$box xMax] $row_y $orient $flavor]
    }
    lappend ::removed_fillers [list [$filler getName] [[$filler getMaster] getName] [$box xMin] [$box yMin]]
    dict set ::destroyed [$filler getName] 1
    odb::dbInst_destroy $filler
  }
  set gate [odb::dbInst_create $::block $master $gate_name]
  $gate setOrient $orient
  $gate setLocation $start $row_y
  $gate setPlacementStatus PLACED
  return $gate
}

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

# hit = old match & ~(tag wildcard & key bit 23): a NAND2 of the wildcard
# bit off the macro and the key bit, and an AND2 ahead of the hit
# register's D pin. The AND2 is SLVT, since it lengthens the compare
# paths into the hit registers.
# The key register has only an inverted output, which also starts the key
# bit's buffer tree into the compares. Each channel gets an inverter of
# its own beside the register, so the tree into the compares keeps its
# loads and the new gates' long wires hang on the inverters.
global_route -start_incremental
set changed_nets {}
set added_gates 0
set key_register [find_inst "search_key\[23\]\$_SDFF_PP0_"]
set key_low_net  [[find_iterm $key_register QN] getNet]
set key_box      [$key_register getBBox]
dict set changed_nets [$key_low_net getName] 1
for {set channel 0} {$channel < $channels} {incr channel} {
  set key_gate [place_gate eco_reserved_key_$channel INVx3 \
    [expr {([$key_box xMin] + [$key_box xMax]) / 2}] [$key_box yMin]]
  incr added_gates
  set key_net [odb::dbNet_create $block eco_reserved_key_net_$channel]
  [$key_gate findITerm A] connect $key_low_net
  [$key_gate findITerm Y] connect $key_net
  dict set changed_nets [$key_net getName] 1
  for {set column 0} {$column < $columns} {incr column} {
    set register [find_inst [hit_register $channel $column]]
    set macro    [find_inst [search_macro $channel $column]]
    set d_iterm  [find_iterm $register D]
    set old_net  [$d_iterm getNet]
    set wildcard_net [[find_iterm $macro "rd_out\[63\]"] getNet]
    set box [$register getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]

    set suffix "${channel}_${column}"
    set and_gate  [place_gate eco_reserved_and_$suffix AND2x2 $x $y SL]
    set nand_gate [place_gate eco_reserved_nand_$suffix NAND2x1 $x $y]
    incr added_gates 2

    set nand_net [odb::dbNet_create $block eco_reserved_nand_net_$suffix]
    set hit_net  [odb::dbNet_create $block eco_reserved_hit_net_$suffix]
    [$nand_gate findITerm A] connect $wildcard_net
    [$nand_gate findITerm B] connect $key_net
    [$nand_gate findITerm Y] connect $nand_net
    $d_iterm disconnect
    [$and_gate findITerm A] connect $old_net
    [$and_gate findITerm B] connect $nand_net
    [$and_gate findITerm Y] connect $hit_net
    $d_iterm connect $hit_net
    foreach net [list $old_net $wildcard_net $key_net $nand_net $hit_net] {
      dict set changed_nets [$net getName] 1
    }
    puts [format "eco_compare    %d %d key %s nand (%.3f %.3f) and (%.3f %.3f)" $channel $column [$key_net getName] \
      [expr {[lindex [$nand_gate getLocation] 0] / 1000.0}] [expr {[lindex [$nand_gate getLocation] 1] / 1000.0}] \
      [expr {[lindex [$and_gate getLocation] 0] / 1000.0}] [expr {[lindex [$and_gate getLocation] 1] / 1000.0}]]
  }
}
global_connect
check_placement

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Nets that the router left with violations lose their wires and are
# routed again, twice at most
proc violation_nets {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $net_name
    }
  }
  close $channel
  return [lsort -unique $names]
}
set retries 0
while {$retries < 2} {
  set names [violation_nets $dir/route_drc.rpt]
  if {[llength $names] == 0} { break }
  incr retries
  global_route -start_incremental
  foreach net_name $names {
    set net [$block findNet [string map {\\ {}} $net_name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set changed_nets [$net getName] 1
    }
  }
  puts [format "eco_retry      %d nets %d" $retries [llength $names]]
  global_route -end_incremental
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# ----------------------------------------------------------------------
# Refill of the cut fillers
# ----------------------------------------------------------------------

# Two-site fillers first, a one-site filler for an odd remainder
set refill_count 0
foreach refill $refills {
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
global_connect
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set violations 0
set channel [open $dir/route_drc.rpt]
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

set file [open $dir/removed_fillers.txt w]
foreach filler [lsort -index 0 $removed_fillers] {
  puts $file [join $filler "  "]
}
close $file

write_db $dir/$name.odb
write_def $dir/$name.def
write_verilog $dir/$name.v

extract_layout $dir/$name.spef
hit_report $dir/hit_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/final_limits.rpt
stage_report final
corner_report final

set figures [open $dir/eco_figures.txt w]
puts $figures [format "%-22s %10d" gates_added $added_gates]
puts $figures [format "%-22s %10d" fillers_removed [llength $removed_fillers]]
puts $figures [format "%-22s %10d" fillers_added $refill_count]
puts $figures [format "%-22s %10d" nets_changed [dict size $changed_nets]]
puts $figures [format "%-22s %10d" router_violations $violations]
puts $figures [format "%-22s %10d" unrouted_nets $unrouted]
close $figures

if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations router violations, $unrouted unrouted nets"
}
