# ----------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# Domain of a flop: the clock port behind its clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set term [$cell findITerm $pin]
      if {$term ne "NULL"} { set input $term; break }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer stages never end a chain
proc is_synchronizer {inst} {
  return [regexp {(first|second)_stage} [$inst getName]]
}

# Order a group along a loop that leaves and returns to the pin edge
# The group is split at its median x: the west half is walked away from
# the spine edge, the east half back towards it.
proc loop_order {flops spine_high} {
  if {[llength $flops] < 2} { return $flops }
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[flop_center $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  if {$spine_high} {
    set out  [lsort -integer -decreasing -index 2 $west]
    set back [lsort -integer -increasing -index 2 $east]
  } else {
    set out  [lsort -integer -increasing -index 2 $west]
    set back [lsort -integer -decreasing -index 2 $east]
  }
  return [lmap item [concat $out $back] {lindex $item 0}]
}

# Keep synchronizer flops away from both ends of a segment
proc move_ends {flops} {
  set count [llength $flops]
  if {$count < 3} { return $flops }
  foreach end [list 0 [expr {$count - 1}]] {
    if {![is_synchronizer [lindex $flops $end]]} { continue }
    for {set i 1} {$i < $count - 1} {incr i} {
      if {![is_synchronizer [lindex $flops $i]]} {
        set held [lindex $flops $end]
        lset flops $end [lindex $flops $i]
        lset flops $i $held
        break
      }
    }
  }
  return $flops
}

# Clock gate of a flop, or "" where its clock net has no gate as driver
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Flops of one clock gate kept together, gates in the order of their
# first flop along the loop
proc gate_order {flops} {
  set by_gate [dict create]
  foreach flop $flops {
    dict lappend by_gate [clock_gate_of $flop] $flop
  }
  return [concat {*}[dict values $by_gate]]
}

# Split a list into equal groups by x
proc split_by_x {flops groups} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[flop_center $flop]}]]
  set count [llength $by_x]
  set result {}
  for {set k 0} {$k < $groups} {incr k} {
    set first [expr {($k * $count) / $groups}]
    set last  [expr {(($k + 1) * $count) / $groups - 1}]
    lappend result [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  }
  return $result
}

# Block output behind a net, back through buffers and inverters
# Timing-driven placement puts chains of several inverters between the
# last slice and the west scan_out ports, so the search goes deep.
proc find_block_output {net pin} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$driver getMTerm] getName] eq $pin} { return $driver }
      return NULL
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Buffers and inverters whose output drives nothing, back towards the source
proc remove_dead_buffers {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# ----------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}
dict for {clock flops} $flops_by_clock {
  puts [format "scan_stitch    %-12s %d flops" $clock [llength $flops]]
}

# Spine edge: where the scan ports are
set scan_in_box [[$block findBTerm {scan_in[0]}] getBBox]
set die [$block getDieArea]
set spine_high [expr {[$scan_in_box yMin] > ([$die yMin] + [$die yMax]) / 2}]

# ----------------------------------------------------------------------
# Segments of each chain
# ----------------------------------------------------------------------

# With SCAN_ORDER=gate, the flops under one clock gate follow each other.
# Stitched by location alone, neighbours in a chain mostly sat under
# different gates, and their shift paths took over half of the top's
# hold buffers.
set gate_order [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"}]

# The top's core flops come first, after the slices, then a lockup latch
# and its fabric flops; a slice has core flops only.
set segments {}
foreach clock {core_clk fabric_clk} {
  if {![dict exists $flops_by_clock $clock]} { continue }
  set groups [split_by_x [dict get $flops_by_clock $clock] $chain_count]
  set ordered {}
  foreach group $groups {
    set order [loop_order $group $spine_high]
    if {$gate_order} {
      set order [gate_order $order]
    }
    lappend ordered [move_ends $order]
  }
  lappend segments $clock $ordered
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni {core_clk fabric_clk}} {
    error "scan_stitch: flops on an unexpected clock $clock"
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Chain report for the shift simulation
# Stages are counted over this level's own segment: from scan_in in a
# slice, from the last slice's scan_out at the top. Every SDFH flop drives
# the chain from QN, so it inverts.
set chain_report [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $chain_report [format "%-6s %-8s %s" chain length inverting]

set top_level [expr {[$block findInst u_slice_0] ne "NULL"}]

for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: scan ports of chain $k missing"
  }
  set length 0
  set inverting 0

  # Chain head
  # At the top, scan_in[k] runs through the eight slices as the RTL
  # connects them, and the own segment starts at the last slice's
  # scan_out[k]. Buffers that placement put in front of the port lose
  # their load and are removed.
  set tied_net [$scan_out getNet]
  if {$top_level} {
    set slice_output [find_block_output $tied_net "scan_out\[$k\]"]
    if {$slice_output eq "NULL"} {
      error "scan_stitch: scan_out\[$k\] is not driven by a slice's scan_out\[$k\]"
    }
    set previous [$slice_output getNet]
    set previous_clock core_clk
  } else {
    set previous [$scan_in getNet]
    set previous_clock ""
  }

  foreach {clock groups} $segments {
    set group [lindex $groups $k]
    if {[llength $group] == 0} { continue }

    # Lockup latch where the chain changes domain, clocked as the flop
    # before it and open while that clock is low, so the next domain
    # takes data that is stable over its edge.
    if {$previous_clock ne "" && $previous_clock ne $clock} {
      if {![info exists last_flop]} {
        error "scan_stitch: chain $k has no $previous_clock flop at this level before its $clock flops"
      }
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [scan_net $block "scan_lockup_q_$k"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last_flop getLocation]
      $latch setPlacementStatus PLACED
    }

    foreach flop $group {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
      set last_flop $flop
      incr length
      incr inverting
    }
    set previous_clock $clock
  }

  # Chain tail
  # The chain ends in scan_out[k]: in a slice the netlist ties that port
  # low, at the top it carries the last slice's scan_out. The port gets a
  # net of its own, named as the port, and the old net is renamed.
  $scan_out disconnect
  if {$top_level} {
    remove_dead_buffers $block $tied_net
    set tied_net [$block findNet "scan_out\[$k\]"]
    if {$tied_net ne "NULL"} {
      $tied_net rename "scan_slice_out_$k"
    }
  } elseif {$tied_net ne "NULL" && [$tied_net getName] eq "scan_out\[$k\]"} {
    $tied_net rename "scan_out_tie_$k"
  }
  set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  if {[info exists last_flop]} {
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  unset -nocomplain last_flop
  puts [format "scan_chain     %d  %5d flops" $k $length]
  puts $chain_report [format "%-6d %-8d %d" $k $length $inverting]
}
close $chain_report

# Tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} { continue }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
