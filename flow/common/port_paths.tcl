# ----------------------------------------------------------------------
# port_paths.tcl    Input port paths as sign-off reads them
# ----------------------------------------------------------------------
#
# The top's input budgets count from the mean clock arrival at the
# registers. Sign-off reads the constraints in one session a corner, and
# there the input delays add that corner's mean to the budget. This
# session has several corners loaded and no one mean, so the constraints
# count from the register nearest the mean instead, whose own clock path
# takes the 5 % derates, late for setup and early for hold. Here each
# corner's mean is found as sign-off finds it (the midpoints of early and
# late arrival over the rising-edge registers), and the slack of a path
# from an input port is moved by the difference: the reference's late
# arrival less the mean for setup, the mean less its early arrival for
# hold.
#
# Endpoints of these paths are balanced between setup and hold by a
# chain of hold buffers of their own, out of the plain hold repair. The
# chain is built from BUFx12f in SLVT: at the routed top a BUFx2 in LVT
# cost 2.25 times its FF hold delay in SS setup, a BUFx2 in SLVT 2.0 times
# and a BUFx12f in SLVT 1.83 times (seven buffers of each in turn on the
# worst posting link path, timed on sign-off's parasitics).

namespace eval port_paths {
  variable offsets [dict create]
  variable inputs {}
  variable ends [dict create]
  variable count 0
  variable chain_cell BUFx12f_ASAP7_75t_SL
  variable setup_margin 10.0
  variable hold_margin 5.0
}

# Early and late arrival of the rising clock edge at every register
# clock pin that the reference is chosen from: rising-edge registers, no
# macros and no cells that drive a clock. {corner {pin {early late}}} in
# the constraints' time unit.
proc port_paths::register_arrivals {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set pattern "([get_name $clock] ^) r "
  set corners [lmap scene [sta::scenes] { $scene name }]
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} { continue }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} { continue }
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $pattern $text]
      if {$at < 0} { continue }
      if {[scan [string range $text [expr {$at + [string length $pattern]}] end] %f:%f early late] != 2} {
        error "port_paths: no early and late arrival at [get_full_name $pin] ($corner)"
      }
      dict set found $corner [get_full_name $pin] [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  return $found
}

# Offsets of sign-off's reading from this session's, for each corner:
# {corner {hold setup}} in seconds, to be added to the slack of a path
# from an input port
proc port_paths::reference_offsets {clock} {
  set found [register_arrivals $clock]
  if {![dict size $found]} {
    error "port_paths: $clock reaches no register"
  }
  set means [dict create]
  dict for {corner pins} $found {
    set sum 0.0
    dict for {pin times} $pins { set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}] }
    dict set means $corner [expr {$sum / [dict size $pins]}]
  }
  # The session's reference: the least largest distance from the mean
  # over the corners, ties by name
  set gaps [dict create]
  dict for {corner pins} $found {
    dict for {pin times} $pins {
      dict lappend gaps $pin [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2.0 - [dict get $means $corner])}]
    }
  }
  set joint {}
  dict for {pin values} $gaps {
    if {[llength $values] == [dict size $means]} {
      lappend joint [list [tcl::mathfunc::max {*}$values] $pin]
    }
  }
  set session [lindex [lsort -real -index 0 [lsort -index 1 $joint]] 0 1]
  set result [dict create]
  dict for {corner mean} $means {
    lassign [dict get $found $corner $session] early late
    set hold  [expr {($mean - $early) * 1e-12}]
    set setup [expr {($late - $mean) * 1e-12}]
    dict set result $corner [list $hold $setup]
    puts [format "port_reference %s %s reference %s, mean %.1f ps, early %.1f, late %.1f, hold %+.1f, setup %+.1f" \
      $clock $corner $session $mean $early $late [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
  }
  return $result
}

# Input ports other than clock sources, and the offsets of every clock
proc port_paths::setup {setup_ps hold_ps} {
  variable offsets
  variable inputs
  variable setup_margin $setup_ps
  variable hold_margin $hold_ps
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
    set offsets [dict merge $offsets [dict create [get_name $clock] [reference_offsets [get_name $clock]]]]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
}

# Worst slack in ps, over the corners, of the paths to a pin: those from
# input ports as sign-off reads them, the others as they are
proc port_paths::slack {kind pin} {
  variable offsets
  set worst 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -to $pin \
                        -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set slack [$path_end slack]
      set start [get_full_name [get_property $path_end startpoint]]
      if {[string first / $start] < 0} {
        set clock [get_name [get_property $path_end startpoint_clock]]
        lassign [dict get $offsets $clock $corner] hold setup
        set slack [expr {$slack + ($kind eq "max" ? $setup : $hold)}]
      }
      set worst [expr {min($worst, $slack)}]
    }
  }
  return [expr {$worst * 1e12}]
}

# Endpoints of input port paths whose slack, as this session reads it,
# is within reach of the margin at some corner. They are added to the
# set and stay in it.
proc port_paths::find_ends {margin_ps} {
  variable inputs
  variable ends
  foreach corner $::corners {
    foreach kind {max min} {
      foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -from $inputs \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin_ps + 40.0}]] {
        set pin_name [get_full_name [$path_end pin]]
        if {[string first / $pin_name] < 0} { continue }
        dict set ends $pin_name 1
      }
    }
  }
  return [dict keys $ends]
}

# Hold buffers in a row in front of a pin, nearest first: each drives
# only the next. A port buffer in the row (the repairs of earlier stages
# leave it next to the register at times) is passed over and kept.
proc port_paths::chain {pin_name} {
  set names {}
  set pin [get_pins $pin_name]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { break }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {^((eco_)?hold\d+|eco_port_\d+)$} $inst_name]} {
      lappend names $inst_name
    } elseif {![regexp {^(input\d+|port_buffer_\d+)$} $inst_name]} {
      break
    }
    set pin [get_pins -quiet $inst_name/A]
    if {$pin eq ""} { break }
  }
  return $names
}

# The worse of setup and hold against their margins
proc port_paths::score {pin margin_ps} {
  variable setup_margin
  variable hold_margin
  set pin [get_pins $pin]
  return [expr {min([slack max $pin] - $setup_margin, [slack min $pin] - $hold_margin)}]
}

# Hold binds rather than setup, against their margins
proc port_paths::hold_binds {pin} {
  variable setup_margin
  variable hold_margin
  return [expr {[slack min $pin] - $hold_margin < [slack max $pin] - $setup_margin}]
}

# Nets of a cell, by name, for rerouting
proc port_paths::touch {inst_name} {
  global block touched
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# A buffer in front of a pin, named by the tool (it may add digits to
# the name asked for); returns the name it got
proc port_paths::insert {pin master} {
  variable count
  incr count
  insert_buffer -buffer_cell $master -load_pins $pin \
    -buffer_name eco_port_$count -net_name eco_port_net_$count
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Chain cells in front of a pin, or out, one at a time while the worse
# of setup and hold gains
proc port_paths::chain_steps {pin_name margin_ps} {
  global block touched
  variable chain_cell
  set pin [get_pins $pin_name]
  set changes 0
  set score [score $pin_name $margin_ps]
  for {set step 0} {$step < 16} {incr step} {
    if {[hold_binds $pin]} {
      set inst_name [insert $pin $chain_cell]
      set after [score $pin_name $margin_ps]
      if {$after <= $score} {
        remove_buffers [get_cells $inst_name]
        break
      }
    } else {
      set names [chain $pin_name]
      if {![llength $names]} { break }
      set inst_name [lindex $names 0]
      set net_names [list [get_full_name [get_nets -of_objects [get_pins $inst_name/A]]] \
        [get_full_name [get_nets -of_objects [get_pins $inst_name/Y]]]]
      set master [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $inst_name]]] /] end]
      set load_pin [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/Y]] -filter "direction == input"]
      remove_buffers [get_cells $inst_name]
      set after [score $pin_name $margin_ps]
      if {$after <= $score} {
        insert $load_pin $master
        break
      }
      foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} { dict set touched $net_name $net }
      }
    }
    incr changes
    set score $after
  }
  return $changes
}

# Cells of the setup path from the port to their SLVT twins, each kept
# where the sum of setup and hold slack gains
proc port_paths::slvt_steps {pin_name} {
  variable inputs
  set pin [get_pins $pin_name]
  set changes 0
  set window [expr {[slack max $pin] + [slack min $pin]}]
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -from $inputs \
                        -to $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set point_name [get_full_name [get_property $point pin]]
        if {![regexp {^(\S+)/[A-Z0-9]+$} $point_name -> inst_name]} { continue }
        set cell [get_cells -quiet $inst_name]
        if {$cell eq "" || [get_pins -quiet $inst_name/CLK] ne ""} { continue }
        set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
        if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base]} { continue }
        if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} { continue }
        replace_cell $cell ${base}_ASAP7_75t_SL
        set after [expr {[slack max $pin] + [slack min $pin]}]
        if {$after <= $window} {
          replace_cell $cell $master
          continue
        }
        set window $after
        incr changes
      }
    }
  }
  return $changes
}

# The capture register to its SLVT twin: in the kit's tables SDFHx1 in
# SLVT needs some 4.6 ps less setup at SS and 2.5 ps less hold at FF on
# D than in LVT. Kept where the sum of setup and hold slack gains and the
# paths that the register launches keep their hold margin.
proc port_paths::register_step {pin_name} {
  variable hold_margin
  if {![regexp {^(\S+)/D$} $pin_name -> register]} { return 0 }
  set cell [get_cells -quiet $register]
  if {$cell eq ""} { return 0 }
  set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
  if {![regexp {^(SDF\w+)_ASAP7_75t_L$} $master -> base]} { return 0 }
  if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} { return 0 }
  set pin [get_pins $pin_name]
  set window [expr {[slack max $pin] + [slack min $pin]}]
  replace_cell $cell ${base}_ASAP7_75t_SL
  set launch 1.0
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -from $cell \
                        -group_path_count 1 -endpoint_path_count 1] {
      set launch [expr {min($launch, [$path_end slack])}]
    }
  }
  if {[slack max $pin] + [slack min $pin] <= $window || $launch * 1e12 < $hold_margin} {
    replace_cell $cell $master
    return 0
  }
  return 1
}

# One endpoint: a chain of other hold buffers is taken out and built
# again from the chain cell, one at a time while the worse of setup and
# hold gains. Where setup binds with no chain left, cells on its path go
# to SLVT. Returns the number of changes.
proc port_paths::balance {pin_name margin_ps} {
  global block touched
  variable count
  variable chain_cell
  variable inputs
  set pin [get_pins $pin_name]
  set before [score $pin_name $margin_ps]
  if {$before >= 0.0} { return 0 }
  set changes 0

  # Other hold buffers out
  set names [chain $pin_name]
  set foreign 0
  foreach inst_name $names {
    set master [lindex [split [get_full_name [get_lib_cells -of_objects [get_cells $inst_name]]] /] end]
    if {![regexp {^BUFx12f_ASAP7_75t_(SL|L)$} $master]} {
      set foreign 1
    }
  }
  if {$foreign} {
    set net_names {}
    foreach inst_name $names {
      lappend net_names [get_full_name [get_nets -of_objects [get_pins $inst_name/A]]] \
        [get_full_name [get_nets -of_objects [get_pins $inst_name/Y]]]
    }
    remove_buffers [get_cells $names]
    foreach net_name $net_names {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} { dict set touched $net_name $net }
    }
    incr changes [llength $names]
  }

  incr changes [register_step $pin_name]

  # Chain cells in or out, then, where the window is still short, the
  # cells of the path to their SLVT twins (which shortens setup more than
  # hold), and the chain again
  incr changes [chain_steps $pin_name $margin_ps]
  if {[score $pin_name $margin_ps] < 0.0} {
    set swaps [slvt_steps $pin_name]
    if {$swaps > 0} {
      incr changes $swaps
      incr changes [chain_steps $pin_name $margin_ps]
    }
  }
  set score [score $pin_name $margin_ps]
  puts [format "eco_port       %s %.1f to %.1f ps (setup %.1f, hold %.1f), %d changes, chain %d" \
    $pin_name $before $score [slack max $pin] [slack min $pin] $changes [llength [chain $pin_name]]]
  return $changes
}

# Fine steps after the last route: chain cells between SLVT and LVT, which
# keeps their footprint and their wires
proc port_paths::fine {pin_name margin_ps} {
  set pin [get_pins $pin_name]
  set score [score $pin_name $margin_ps]
  if {$score >= 0.0} { return 0 }
  set changes 0
  foreach inst_name [chain $pin_name] {
    set cell [get_cells $inst_name]
    set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
    if {[hold_binds $pin]} {
      if {![regexp {^(\w+)_ASAP7_75t_SL$} $master -> base]} { continue }
      set other ${base}_ASAP7_75t_L
    } else {
      if {![regexp {^(\w+)_ASAP7_75t_L$} $master -> base]} { continue }
      set other ${base}_ASAP7_75t_SL
    }
    replace_cell $cell $other
    set after [score $pin_name $margin_ps]
    if {$after <= $score} {
      replace_cell $cell $master
      continue
    }
    set score $after
    incr changes
    if {$score >= 0.0} { break }
  }
  puts [format "eco_port_fine  %s %d swaps, %.1f ps (setup %.1f, hold %.1f)" $pin_name $changes \
    $score [slack max $pin] [slack min $pin]]
  return $changes
}

# Every endpoint in the set, with its slacks as sign-off would read them
proc port_paths::report {file margin_ps} {
  variable ends
  set channel [open $file w]
  puts $channel [format "%-50s %9s %9s %6s" endpoint setup_ps hold_ps chain]
  set worst 1e9
  foreach pin_name [lsort -dictionary [dict keys $ends]] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { continue }
    set setup [slack max $pin]
    set hold [slack min $pin]
    set worst [expr {min($worst, $setup, $hold)}]
    puts $channel [format "%-50s %9.1f %9.1f %6d" $pin_name $setup $hold [llength [chain $pin_name]]]
  }
  close $channel
  puts [format "eco_port_worst %.1f ps over %d endpoints" $worst [dict size $ends]]
}
