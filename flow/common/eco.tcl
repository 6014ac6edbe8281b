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

extract_layout $dir/$name.spef
corner_report eco_before

# Input port paths as sign-off reads them (port_paths.tcl)
set port_chains [expr {[info exists ::env(ECO_PORT_CHAINS)] && $::env(ECO_PORT_CHAINS)}]
set port_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 5.0}]
if {$port_chains} {
  source $::env(FLOW_DIR)/common/port_paths.tcl
  port_paths::setup $::env(ECO_PORT_SETUP_MARGIN) $::env(ECO_PORT_HOLD_MARGIN)
}

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# Hold buffers that earlier stages put on paths that now miss setup are
# taken out where the extracted hold slack through them stays above the
# margin without their delay, at each corner with that corner's delay.
# Cell places and masters before the repair
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set margin_ps $::env(ECO_HOLD_MARGIN)
set removed   {}
global_route -start_incremental
set touched   [dict create]

# Nets on new, resized or moved cells
proc collect_changed {} {
  global block places touched
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $inst_name] && [dict get $places $inst_name] eq $place} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set touched [$net getName] $net
    }
    dict set places $inst_name $place
  }
}
# Port buffers
# Every port must meet a buffer. The repairs of earlier stages take some
# of the placement's port buffers out again, and those ports get a new one.
# This comes ahead of the hold buffer removal, whose hold slacks then
# include the new buffers' delay.
set port_cell  BUFx4_ASAP7_75t_L
set port_count 0
proc buffer_ports {} {
  global block port_cell port_count touched
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $clock_ports} { continue }
    set buffered 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set buffered 0
      }
    }
    if {$buffered} { continue }
    incr port_count
    incr added
    set db_net [$block findNet [get_full_name $net]]
    insert_buffer -buffer_cell $port_cell -net $net \
      -buffer_name port_buffer_$port_count -net_name port_net_$port_count
    dict set touched [$db_net getName] $db_net
  }
  detailed_placement
  collect_changed
  puts [format "eco_ports      %d port buffers added" $added]
}
buffer_ports

# Hold slack through a buffer once it is gone: at each corner, the slack
# of the shortest path through it less the buffer's delay on that path
proc hold_without {inst_name} {
  set in_pin  $inst_name/A
  set out_pin $inst_name/Y
  set worst 1e30
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -through [get_pins $in_pin] \
                        -group_path_count 1 -endpoint_path_count 1] {
      set in_arrival  ""
      set out_arrival ""
      foreach point [get_property $path_end points] {
        set point_name [get_full_name [get_property $point pin]]
        if {$point_name eq $in_pin}  { set in_arrival  [get_property $point arrival] }
        if {$point_name eq $out_pin} { set out_arrival [get_property $point arrival] }
      }
      if {$in_arrival eq "" || $out_arrival eq ""} {
        error "eco: no arrival at $in_pin or $out_pin on its hold path"
      }
      set worst [expr {min($worst, [$path_end slack] * 1e12 - ($out_arrival - $in_arrival))}]
    }
  }
  return $worst
}

# Paths are found again after each removal, since a removal deletes
# pins that the earlier path objects still name. ECO_REMOVAL_SETUP_MARGIN
# takes in paths that meet setup by less than it too: at the top, hold
# buffers that the estimates of the global route stage asked for stood on
# output port paths that sign-off read at +8.5 ps.
set removal_limit [expr {[info exists ::env(ECO_REMOVAL_SETUP_MARGIN)] ? $::env(ECO_REMOVAL_SETUP_MARGIN) : 0}]
set settled {}
set changed 1
while {$changed} {
  set changed 0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner \
                        -group_path_count 1000 -endpoint_path_count 1 -slack_max $removal_limit] {
      set end_name [get_full_name [$path_end pin]]
      if {$end_name in $settled} { continue }
      set last_arrival 0.0
      set best {}
      set best_delay 0.0
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set pin_name [get_full_name $pin]
        if {[regexp {^((eco_)?hold\d+)/Y$} $pin_name -> inst_name]} {
          set delay [expr {$arrival - $last_arrival}]
          set feeds_port [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $inst_name/A]]]
          if {$delay > $best_delay && $feeds_port eq "" && [hold_without $inst_name] >= $margin_ps} {
            set best $inst_name
            set best_delay $delay
          }
        }
        set last_arrival $arrival
      }
      if {$best eq ""} {
        lappend settled $end_name
        continue
      }
      set net_names [list [get_full_name [get_nets -of_objects [get_pins $best/A]]] \
                          [get_full_name [get_nets -of_objects [get_pins $best/Y]]]]
      remove_buffers [get_cells $best]
      lappend removed $best
      foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set touched $net_name $net
        }
      }
      set changed 1
      break
    }
    if {$changed} { break }
  }
}
puts [format "eco_removed    %d hold buffers" [llength $removed]]

# Hold and port buffers left on failing setup paths go to SLVT where the
# hold margin allows. On the posting link an SLVT buffer was about 4 ps
# faster at the slow corner for 1 ps at the fast one.
proc min_hold_through {pin} {
  set slack 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -through $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  }
  return [expr {$slack * 1e12}]
}

# With ECO_SLVT_LOGIC, the logic cells of those paths go to SLVT in the
# same way: at the top, a slice's output to the merge registers runs
# through some twenty cells, a third of them LVT, and missed setup at SS
# by 18 ps after the tree moves and the resizer's repair.
set slvt_logic [expr {[info exists ::env(ECO_SLVT_LOGIC)] && $::env(ECO_SLVT_LOGIC)}]
# Those paths are taken to the setup margin there, since sign-off's
# extraction reads them a few ps apart from the flow's.
set swap_names {}
set swap_limit [expr {$slvt_logic ? $::env(ECO_SETUP_MARGIN) : 0}]
foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_limit] {
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^((eco_)?hold\d+|input\d+|port_buffer_\d+)/Y$} $pin_name -> inst_name] && $inst_name ni $swap_names} {
      lappend swap_names $inst_name
    } elseif {$slvt_logic && [regexp {^([^/]+)/[A-Z0-9]+$} $pin_name -> inst_name] && $inst_name ni $swap_names \
                && [get_pins -quiet $inst_name/CLK] eq "" && ![string match clkbuf* $inst_name]} {
      lappend swap_names $inst_name
    }
  }
}
set swapped 0
foreach inst_name $swap_names {
  set cell [get_cells -quiet $inst_name]
  if {$cell eq ""} { continue }
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  set master [lindex [split $master /] end]
  if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> size]} { continue }
  if {!$slvt_logic && ![string match BUFx* $size]} { continue }
  set faster ${size}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$faster] eq ""} { continue }
  replace_cell $cell $faster
  set out_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {[min_hold_through $out_pin] < $margin_ps} {
    replace_cell $cell $master
    continue
  }
  incr swapped
}
puts [format "eco_swapped    %d cells to SLVT" $swapped]

# Launch registers one tree level up
# A register that launches a failing setup path from the end of a deep
# leaf gains the leaf buffer's delay when its clock pin moves to the net
# that feeds that buffer. Each move is timed at every corner and kept
# only where the register's own input paths keep the setup margin and
# the paths that it launches keep the hold margin. A leaf buffer left
# without a load is removed.
proc worst_slack {kind args} {
  set slack 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay $kind -scenes $corner {*}$args \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  }
  return [expr {$slack * 1e12}]
}

# Launch registers of the failing paths, by name, before any move
set early_limit [expr {[info exists ::env(ECO_EARLY_LAUNCH)] ? $::env(ECO_EARLY_LAUNCH) : 0}]
set candidates {}
if {$early_limit > 0} {
  foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    # The start point is the launch register's output pin
    set start_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$start_cell ne "" && [get_full_name $start_cell] ni $candidates} {
      lappend candidates [get_full_name $start_cell]
    }
  }
}

proc early_move {register} {
  global block margin_ps touched
  set inst [$block findInst $register]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} { return 0 }
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  set driver [$leaf_net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set leaf [$driver getInst]
  if {![regexp {^(BUF|CKBUF)} [[$leaf getMaster] getName]]} { return 0 }
  set upper_net [[$leaf findITerm A] getNet]
  if {$upper_net eq "NULL"} { return 0 }
  set before [get_property [get_pins $register/CLK] arrival_max_rise]

  $clock_iterm disconnect
  $clock_iterm connect $upper_net
  set gain [expr {$before - [get_property [get_pins $register/CLK] arrival_max_rise]}]
  set input_slack [worst_slack max -to [get_pins -quiet "$register/D $register/SI"]]
  set launch_hold [worst_slack min -through [get_pins $register/QN]]
  set line [format "%s gain %.1f ps input setup %.1f launch hold %.1f" $register $gain $input_slack $launch_hold]
  if {$input_slack < $::env(ECO_SETUP_MARGIN) || $launch_hold < $margin_ps} {
    $clock_iterm disconnect
    $clock_iterm connect $leaf_net
    puts "eco_early_skip $line"
    return 0
  }
  puts "eco_early      $line"
  dict set touched [$upper_net getName] $upper_net
  set left 0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} { incr left }
  }
  if {$left == 0} {
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  } else {
    dict set touched [$leaf_net getName] $leaf_net
  }
  return 1
}

set early_moved {}
foreach register $candidates {
  if {[llength $early_moved] >= $early_limit} { break }
  if {[early_move $register]} {
    lappend early_moved $register
  }
}
puts [format "eco_early      %d registers one level up" [llength $early_moved]]

# Earlier clock for hardened blocks
# A block's views give its clock pin the insertion of its own tree, and
# the tree builder balances the pin against the earliest of it, so paths
# launched from the block's late registers reach the top's registers
# early. With ECO_EARLY_BLOCKS, each block clock pin whose outgoing paths
# miss setup moves up the tree, one level at a time, while the paths into
# the block keep the setup margin and the paths out of it keep the hold
# margin.
set early_blocks [expr {[info exists ::env(ECO_EARLY_BLOCKS)] ? $::env(ECO_EARLY_BLOCKS) : 0}]
# The paths into a block keep ECO_BLOCK_IN_MARGIN (ps), the setup margin
# unless set, since the later steps of this stage can add to them.
set block_in_margin [expr {[info exists ::env(ECO_BLOCK_IN_MARGIN)] ? $::env(ECO_BLOCK_IN_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
set block_moves 0
foreach inst [$block getInsts] {
  if {$early_blocks == 0} { break }
  if {![[$inst getMaster] isBlock] || [$inst findITerm core_clk] eq "NULL"} { continue }
  set block_name [$inst getName]
  set clock_iterm [$inst findITerm core_clk]
  for {set level 0} {$level < $early_blocks} {incr level} {
    set out_setup [worst_slack max -from [get_cells $block_name]]
    if {$out_setup >= $::env(ECO_SETUP_MARGIN)} { break }
    set leaf_net [$clock_iterm getNet]
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set leaf [$driver getInst]
    if {![regexp {^(BUF|CKBUF)} [[$leaf getMaster] getName]]} { break }
    set upper_net [[$leaf findITerm A] getNet]
    if {$upper_net eq "NULL"} { break }
    $clock_iterm disconnect
    $clock_iterm connect $upper_net
    set after_setup [worst_slack max -from [get_cells $block_name]]
    set in_setup [worst_slack max -to [get_cells $block_name]]
    set out_hold [worst_slack min -from [get_cells $block_name]]
    set line [format "%s level %d out setup %.1f to %.1f ps, in setup %.1f, out hold %.1f" \
      $block_name $level $out_setup $after_setup $in_setup $out_hold]
    if {$after_setup <= $out_setup || $in_setup < $block_in_margin || $out_hold < $margin_ps} {
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      puts "eco_block_skip $line"
      break
    }
    puts "eco_block      $line"
    incr block_moves
    dict set touched [$upper_net getName] $upper_net
    dict set touched [$leaf_net getName] $leaf_net
  }
}
puts [format "eco_block      %d block clock moves" $block_moves]

# Later clock for capture registers
# Registers whose inputs miss setup get a clock buffer in front of their
# clock pins, one for the failing registers of each leaf net. The move is
# kept only where their inputs gain, the paths that they launch keep the
# setup margin and their inputs keep the hold margin, at every corner.
set late_cell BUFx4_ASAP7_75t_L
set late_moves 0
set late_groups [dict create]
set late_enabled [expr {[info exists ::env(ECO_LATE_CAPTURE)] && $::env(ECO_LATE_CAPTURE)}]
foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {!$late_enabled} { break }
  set pin_name [get_full_name [$path_end pin]]
  if {![regexp {^(\S+)/(D|SI)$} $pin_name -> register]} { continue }
  set inst [$block findInst $register]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} { continue }
  set leaf_net [[$inst findITerm CLK] getNet]
  if {$leaf_net eq "NULL"} { continue }
  dict lappend late_groups [$leaf_net getName] $register
}
dict for {leaf_name registers} $late_groups {
  set leaf_net [$block findNet $leaf_name]
  set cells [get_cells $registers]
  set before [worst_slack max -to $cells]

  incr late_moves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $late_cell] eco_late_clock_$late_moves]
  set buffer_net [odb::dbNet_create $block eco_late_clock_net_$late_moves]
  $buffer_net setSigType CLOCK
  lassign [[$block findInst [lindex $registers 0]] getLocation] first_x first_y
  $buffer setLocation $first_x $first_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $buffer_net
  foreach register $registers {
    set clock_iterm [[$block findInst $register] findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $buffer_net
  }
  global_connect

  # Hold on the data inputs must stay met; the hold repair below then
  # restores its margin, and scan inputs, with setup to spare, get theirs
  # from it too.
  set after [worst_slack max -to $cells]
  set launch [worst_slack max -from $cells]
  set capture [worst_slack min -to [get_pins -of_objects $cells -filter "name == D"]]
  set line [format "%s %d registers, input setup %.1f to %.1f ps, launch setup %.1f, data hold %.1f" \
    $leaf_name [llength $registers] $before $after $launch $capture]
  if {$after <= $before || $launch < $::env(ECO_SETUP_MARGIN) || $capture < 0.0} {
    foreach register $registers {
      set clock_iterm [[$block findInst $register] findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr late_moves -1
    puts "eco_late_skip  $line"
    continue
  }
  puts "eco_late       $line"
  dict set touched $leaf_name $leaf_net
  dict set touched [$buffer_net getName] $buffer_net
}
puts [format "eco_late       %d leaf groups clocked later" $late_moves]

# The resizer times the unchanged nets on the extracted wires and the
# nets it changes on placement estimates.
# Slew and load limits on the extracted wires
# The scan enable tree is built at placement on estimates, and at the
# slice's 62 % outline its routed leaves reached 0.347 ns at SS against
# the 0.32 ns limit. The case ports are repaired here as well.
repair_design -case_ports -slew_margin 5 -cap_margin 5
detailed_placement

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# Clock gate enables left inside the margin after the repair: their
# launch registers get the earlier clock too, in the same way.
if {$early_limit > 0} {
  set gate_starts {}
  foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::corners 0] \
                      -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $::env(ECO_SETUP_MARGIN)] {
    if {![string match */ENA [get_full_name [$path_end pin]]]} { continue }
    set start_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$start_cell ne "" && [get_full_name $start_cell] ni $gate_starts && [get_full_name $start_cell] ni $early_moved} {
      lappend gate_starts [get_full_name $start_cell]
    }
  }
  foreach register $gate_starts {
    if {[early_move $register]} {
      lappend early_moved $register
    }
  }
  puts [format "eco_early      %d registers after the repair" [llength $gate_starts]]
}
detailed_placement

# The resizer's setup moves can weaken drivers: slew and load again
repair_design -case_ports -slew_margin 5 -cap_margin 5
detailed_placement

# Nets left with router violations lose their wires and are routed again
proc violation_nets {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $channel
  return [lsort -unique $names]
}

# A detailed route, then up to two retries on the nets that the router
# left with violations. Extraction stops on a short (RCX-0577), so each
# repair round routes clean before it extracts.
proc route_clean {dir top_layer} {
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  set retries 0
  while {$retries < 2} {
    set names [violation_nets $dir/route_drc.rpt]
    if {[llength $names] == 0} { break }
    incr retries
    global_route -start_incremental
    foreach net_name $names {
      set net [$::block findNet [string map {\\ {}} $net_name]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "eco_retry      %d nets %d" $retries [llength $names]]
    global_route -end_incremental
    detailed_route -output_drc $dir/route_drc.rpt \
      -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  }
  return $retries
}

# Slew on the extracted wires
# The resizer judges slew on placement estimates, which missed nets that
# cross from one search channel to the other (0.385 ns at SS against 0.32
# ns at sign-off). Drivers of pins over the limit on the extracted wires
# take a stronger cell of their kind, and their nets are routed again.
# Where the same cell in SLVT meets the limit, the swap waits until after
# the last route instead, since it keeps the footprint and needs no new
# wires. A stronger buffer on the scan enable net moved its neighbours,
# and their reroute left a short that two retries of the router did not
# remove.
# The timer checks no slew on a net that case analysis holds constant,
# yet sign-off does: the scan enable's net53 left 25 pins at 0.346 ns
# against 0.32 ns at SS. The case ports are freed while slew is read and
# repaired, and held at their value again after.
proc free_case_ports {} {
  set case_ports {}
  foreach port [get_ports -quiet {scan_en test_mode}] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend case_ports $port $value
      unset_case_analysis $port
    }
  }
  return $case_ports
}

proc slew_violators {} {
  set limits [dict create]
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([\d.]+)\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name limit]
        && ![dict exists $limits $pin_name]} {
      dict set limits $pin_name $limit
    }
  }
  return $limits
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Drive strength of a cell name, as in AND2x4 or BUFx12f
proc drive_of {name} {
  if {[regexp {x(\d+)(p(\d+))?f?_ASAP7_75t_} $name -> whole part fraction]} {
    return [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
  }
  return -1
}

# Same cell in SLVT, or nothing
proc slvt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(\w+)$} $master -> stem vt] || $vt eq "SL"} { return "" }
  if {[get_lib_cells -quiet */${stem}SL] eq ""} { return "" }
  return ${stem}SL
}

# The smallest cell of the same kind with at least twice the drive: the
# strongest one (INVx13 for an INVx3) left a short after the reroute.
proc stronger_cell {master} {
  if {![regexp {^(.+x)\d+(p\d+)?f?(_ASAP7_75t_\w+)$} $master -> stem part tail]} { return "" }
  set best ""
  set wanted [expr {2.0 * [drive_of $master]}]
  foreach lib_cell [get_lib_cells -quiet */${stem}*${tail}] {
    set candidate [get_name $lib_cell]
    if {[string first x [string range $candidate [string length $stem] end]] >= 0} { continue }
    set drive [drive_of $candidate]
    if {$drive >= $wanted && ($best eq "" || $drive < [drive_of $best])} {
      set best $candidate
    }
  }
  return $best
}

# Mode resize: stronger cells, ahead of a route. Mode swap: SLVT twins
# only, after the last route.
proc fix_slew {mode} {
  set case_ports [free_case_ports]
  set changed 0
  set done {}
  dict for {pin_name limit} [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_full_name $cell] in $done} { continue }
      lappend done [get_full_name $cell]
      set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
      set before [worst_load_slew $net]

      set twin [slvt_twin $master]
      set twin_meets 0
      if {$twin ne ""} {
        replace_cell $cell $twin
        set twin_meets [expr {[worst_load_slew $net] <= $limit}]
        if {$mode eq "resize" || !$twin_meets} {
          replace_cell $cell $master
        }
      }
      set chosen $master
      if {$mode eq "swap" && $twin_meets} {
        set chosen $twin
      } elseif {$mode eq "resize" && $twin_meets} {
        puts "eco_slew_late  [get_full_name $cell] $master to $twin after the last route"
      } elseif {$mode eq "resize"} {
        set stronger [stronger_cell $master]
        if {$stronger ne ""} {
          replace_cell $cell $stronger
          set chosen $stronger
        }
      } else {
        puts [format "eco_slew_left  %s %s %.1f (limit %.1f)" [get_full_name $cell] $master $before $limit]
      }
      if {$chosen ne $master} {
        incr changed
        puts [format "eco_slew       %s %s to %s, %.1f to %.1f (limit %.1f)" [get_full_name $cell] \
          $master $chosen $before [worst_load_slew $net] $limit]
      }
    }
  }
  foreach {port value} $case_ports { set_case_analysis $value $port }
  puts [format "eco_slew       %d drivers changed (%s)" $changed $mode]
  return $changed
}
fix_slew resize
detailed_placement

collect_changed
puts [format "eco_resized    %d nets touched" [dict size $touched]]

# Ports whose buffer the resizer took out get one again
buffer_ports

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The resizer would time new cells on placement estimates, which read
# setup 100 ps worse than the extracted wires here. Hold misses are
# mended instead by delay buffers in front of each failing endpoint, sized
# from the extracted slack, in rounds of insertion, routing and
# extraction.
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

# Fine steps where a whole buffer costs more setup than the path has
# SLVT buffers on the failing path go back to LVT, nearest the endpoint
# first, while setup at every corner stays met. A swap keeps the cell's
# footprint and needs no new wires, so the steps come after the last
# route. Inside an incremental routing session the router drops the wires
# of a swapped cell, and rerouting them left two nets open.
proc worst_hold {pin} {
  set slack 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  }
  return $slack
}

proc setup_through {pin} {
  set slack 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -through $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [$path_end slack])}]
    }
  }
  return $slack
}

proc fine_hold {pin margin} {
  set names {}
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pin \
                        -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[regexp {^(\S+)/Y$} $pin_name -> inst_name] && $inst_name ni $names} {
          set names [linsert $names 0 $inst_name]
        }
      }
    }
  }
  set before [worst_hold $pin]
  set changed 0
  foreach inst_name $names {
    if {[worst_hold $pin] >= $margin} { break }
    set cell [get_cells $inst_name]
    set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
    if {![regexp {^(BUFx\w+)_ASAP7_75t_SL$} $master -> size]} { continue }
    set hold_before [worst_hold $pin]
    replace_cell $cell ${size}_ASAP7_75t_L
    if {[worst_hold $pin] <= $hold_before || [setup_through [get_pins $inst_name/Y]] < 0.0} {
      replace_cell $cell $master
      continue
    }
    incr changed
  }
  puts [format "eco_fine_step  %s %d swaps, hold %.1f to %.1f ps" [get_full_name $pin] $changed \
    [expr {$before * 1e12}] [expr {[worst_hold $pin] * 1e12}]]
  return [expr {$changed > 0}]
}

while {$rounds < 3} {
  set misses [hold_misses $margin]
  puts [format "eco_round      %d hold misses %d" $rounds [dict size $misses]]

  # Input port paths: chains of their own, balanced between setup and
  # hold, and out of the plain hold repair below
  if {$port_chains} {
    set port_changes 0
    foreach pin_name [port_paths::find_ends $port_margin] {
      if {[dict exists $misses $pin_name]} { dict unset misses $pin_name }
      incr port_changes [port_paths::balance $pin_name $port_margin]
    }
    puts [format "eco_port       round %d, %d changes" $rounds $port_changes]
    if {$port_changes > 0} {
      # A site free on either side of each chain cell: packed against the
      # port registers, 11 of their pins were left without access
      set chain_cells [get_cells -quiet eco_port_*]
      if {[llength $chain_cells] > 0} {
        set_placement_padding -instances $chain_cells -left 1 -right 1
      }
      detailed_placement
      collect_changed
    }
  }

  # Slew on the wires of the last route
  if {[fix_slew resize] > 0} {
    detailed_placement
    collect_changed
  }
  if {[dict size $misses] == 0 && [dict size $touched] == 0} { break }
  set inserted $eco_count

  dict for {pin_name slack} $misses {
    set pin [get_pins $pin_name]
    set count [expr {int(ceil(($margin - $slack) / $step))}]

    # A buffer costs about twice its fast corner delay at the slow corner.
    # Where the setup slack pays for fewer buffers than the margin asks,
    # those few still go in.
    set room [setup_slack $pin]
    set wanted $count
    while {$count > 0 && $room < $count * 2 * $step} {
      incr count -1
    }
    if {$count == 0} {
      puts "eco_skip       $pin_name setup slack too small for 1 buffer"
      continue
    }
    if {$count < $wanted} {
      puts "eco_partial    $pin_name $count of $wanted buffers"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    dict set touched [$net getName] $net
    for {set i 0} {$i < $count} {incr i} {
      incr eco_count
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -buffer_name eco_hold_$eco_count -net_name eco_hold_net_$eco_count
    }
  }
  detailed_placement

  # A round that inserts nothing and has nothing to route ends the repair
  if {$eco_count == $inserted && [dict size $touched] == 0} { break }
  incr rounds

  # Nets that lost a load, and nets on cells that the legalizer moved,
  # are routed again.
  collect_changed
  # Nets are found again by name, since a removal can merge two nets
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco_nets       %d" [dict size $touched]]
  global_route -end_incremental
  route_clean $dir $top_layer
  extract_layout $dir/$name.spef
  set touched [dict create]
  global_route -start_incremental
}
global_route -end_incremental

# Nets without wires
# Closing the incremental session drops the detailed wires of every net
# whose pins changed in it, also where a trial swap was undone or the
# round ended without routing (four such nets after a fine hold step).
# They keep their global routes and are wired here.
proc wireless_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
  }
  return $names
}
set wireless [wireless_nets]
if {[llength $wireless] > 0} {
  puts [format "eco_rewire     %d nets: %s" [llength $wireless] [join [lrange $wireless 0 9]]]
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  extract_layout $dir/$name.spef
  set rounds [expr {max($rounds, 1)}]
}

set retries 0
while {$rounds > 0 && $retries < 2} {
  set names [violation_nets $dir/route_drc.rpt]
  if {[llength $names] == 0} { break }
  incr retries
  global_route -start_incremental
  foreach net_name $names {
    set net [$block findNet [string map {\\ {}} $net_name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco_retry      %d nets %d" $retries [llength $names]]
  global_route -end_incremental
  detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}
if {$retries > 0} {
  extract_layout $dir/$name.spef
}

# Fine hold steps on the routed wires
set fine_count 0
dict for {pin_name slack} [hold_misses $margin] {
  if {$port_chains && [dict exists $port_paths::ends $pin_name]} { continue }
  if {[fine_hold [get_pins $pin_name] $margin]} {
    incr fine_count
  }
}
puts [format "eco_fine       %d endpoints" $fine_count]
if {$port_chains} {
  foreach pin_name [port_paths::find_ends $port_margin] {
    port_paths::fine $pin_name $port_margin
  }
  port_paths::report $dir/port_paths.rpt $port_margin
}

# Slew by SLVT twins on the wires of the last route
fix_slew swap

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
report_check_types -max_slew -max_capacitance -violators > $dir/eco_electrical.rpt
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
