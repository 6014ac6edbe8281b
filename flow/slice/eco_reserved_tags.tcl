# ----------------------------------------------------------------------
# eco_reserved_tags.tcl    Reserved-tag gates placed on the routed slice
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

# ----------------------------------------------------------------------
# Hit paths before the change
# ----------------------------------------------------------------------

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

source $::env(FLOW_DIR)/slice/eco_hit_paths.tcl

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

# Signal wires and vias on M1 and M2 over a filler span would shut in
# the new gate's pins, since the routing session holds every other net
# as it is. Their x extents are kept for each row.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set blocked [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} { continue }
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    set y_center [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set row_y [expr {$y_center - $y_center % $row_height}]
    dict lappend blocked $row_y [list [$shape xMin] [$shape xMax]]
  }
}

# Free stretches of [start, end) in a row, between blocked extents
proc free_stretches {row_y start end} {
  set stretches [list [list $start $end]]
  if {![dict exists $::blocked $row_y]} {
    return $stretches
  }
  foreach extent [dict get $::blocked $row_y] {
    lassign $extent x_min x_max
    if {$x_max <= $start || $x_min >= $end} { continue }
    set next {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$x_max <= $a || $x_min >= $b} {
        lappend next $stretch
        continue
      }
      if {$x_min > $a} { lappend next [list $a $x_min] }
      if {$x_max < $b} { lappend next [list $x_max $b] }
    }
    set stretches $next
  }
  return $stretches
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
      foreach stretch [free_stretches $run_y $run_start $run_end] {
        # Site-aligned start nearest to the target inside the stretch
        lassign $stretch free_start free_end
        set first [expr {$run_start + (($free_start - $run_start + $::site_width - 1) / $::site_width) * $::site_width}]
        set last  [expr {$run_start + (($free_end - $width - $run_start) / $::site_width) * $::site_width}]
        if {$last < $first} { continue }
        set start [expr {$run_start + (($x - $width / 2 - $run_start) / $::site_width) * $::site_width}]
        set start [expr {max($first, min($start, $last))}]
        set d [distance $x $y [expr {$start + $width / 2}] $run_y]
        if {$d < $best_distance} {
          set best [list $master $start $run_y $orient $members]
          set best_distance $d
        }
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
# bit's buffer tree into the compares. One small inverter beside the
# register takes the bit high-true with little load on that output, and a
# buffer for each channel beside it drives the long wire to the channel's
# gates. An inverter for each channel in their place either missed the
# slew limit at the far gates (INVx3) or slowed the tree into the compares
# by its input load (INVx8, -8.6 ps).
set changed_nets {}
set added_gates 0
set key_register [find_inst "search_key\[23\]\$_SDFF_PP0_"]
set key_low_net  [[find_iterm $key_register QN] getNet]
set key_box      [$key_register getBBox]
set key_x [expr {([$key_box xMin] + [$key_box xMax]) / 2}]
set key_y [$key_box yMin]
set key_inverter [place_gate eco_reserved_key INVx2 $key_x $key_y]
incr added_gates
set key_high_net [odb::dbNet_create $block eco_reserved_key_net]
[$key_inverter findITerm A] connect $key_low_net
[$key_inverter findITerm Y] connect $key_high_net
foreach net [list $key_low_net $key_high_net] {
  dict set changed_nets [$net getName] 1
}
for {set channel 0} {$channel < $channels} {incr channel} {
  set key_buffer [place_gate eco_reserved_key_$channel BUFx6f $key_x $key_y]
  incr added_gates
  set key_net [odb::dbNet_create $block eco_reserved_key_net_$channel]
  [$key_buffer findITerm A] connect $key_high_net
  [$key_buffer findITerm Y] connect $key_net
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
# Patched database for the routing session
# ----------------------------------------------------------------------

# The changed nets lose their wires here and are routed in a session of
# their own, in which every other net is held (eco_route.tcl).
foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set file [open $dir/changed_nets.txt w]
foreach net_name [lsort [dict keys $changed_nets]] {
  puts $file $net_name
}
close $file

set file [open $dir/removed_fillers.txt w]
foreach filler [lsort -index 0 $removed_fillers] {
  puts $file [join $filler "  "]
}
close $file

# Remainders of cut fillers: x_start x_end row_y orient flavor
set file [open $dir/refills.txt w]
foreach refill $refills {
  puts $file $refill
}
close $file

set file [open $dir/gates.txt w]
puts $file $added_gates
close $file

write_def $dir/patched.def
