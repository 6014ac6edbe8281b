# ----------------------------------------------------------------------
# port_tables.tcl    Port arcs of a view, timed at planned points
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Values in the constraints' units (ps, fF)
proc farads_to_ff {value} {
  return [format %.4f [expr {$value * 1e15}]]
}

proc port_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value]} {
    error "port_tables: no $property at [get_full_name $port]"
  }
  return [format %.4f $value]
}

# ----------------------------------------------------------------------
# Outside points
# ----------------------------------------------------------------------

# The full constraints, drivers and loads included, stand for the block's
# surroundings. Each line: the port's kind and name, then for a clock its
# late and early rise and fall slews, and for an output its late and
# early load outside the port.
if {$::env(STEP) eq "outside"} {
  set result [open $::env(RESULT_FILE) w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      set kind clock
    } elseif {$direction eq "output"} {
      set kind output
    } else {
      continue
    }
    if {$kind eq "output"} {
      set values [list [farads_to_ff [sta::port_ext_pin_cap $port max]] \
        [farads_to_ff [sta::port_ext_pin_cap $port min]]]
    } else {
      set values [lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
        port_value $port $property
      }]
    }
    puts $result [list $kind $name {*}$values]
  }
  close $result
  exit
}

# ----------------------------------------------------------------------
# Arcs at the planned points
# ----------------------------------------------------------------------

# Plan lines: "clock PORT SLEWS", "drive KIND VALUE" (a ramp of that
# slew, or that driving cell, in the order timed), "input NAME CLOCK_PORT"
# and "output NAME CLOCK_PORT LOADS". Every clock's and every output's list
# holds the same count of points, and the n-th points are timed together.
set clocks [dict create]
set drives {}
set inputs [dict create]
set outputs [dict create]
set channel [open $::env(PLAN_FILE)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    clock   { dict set clocks [lindex $line 1] [lindex $line 2] }
    drive   { lappend drives [lrange $line 1 2] }
    input   { dict set inputs [lindex $line 1] [lindex $line 2] }
    output  { dict set outputs [lindex $line 1] [lrange $line 2 3] }
    default { error "port_tables: cannot read plan line '$line'" }
  }
}
close $channel
set clock_points [llength [lindex [dict values $clocks] 0]]

# Clock of each clock port
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
dict for {name slews} $clocks {
  if {![dict exists $clock_of $name]} {
    error "port_tables: no clock on port $name"
  }
}

proc set_clock_slews {index} {
  dict for {name slews} $::clocks {
    set_input_transition [lindex $slews $index] [get_ports $name]
  }
}

set result [open $::env(RESULT_FILE) w]

# Setup and hold of each input from an input delay of 0 on its clock's
# ideal edge, with no uncertainty, so that the check is the period less
# the setup slack, and the hold slack negated, each counted from the
# port's own arrival. These keep the derates, as the written setup and
# hold arcs do.
#
# An ideal ramp at the port slows the wire behind it more than a driving
# cell of the same slew does (2.5 ps more data delay on a posting link
# input at 30 ps), so the data slews come from driving cells where cells
# reach, and from ramps only at 0 and beyond. The ramps go first, as a
# driving cell holds the port once set.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set input_ports [get_ports [dict keys $inputs]]
dict for {name clock_port} $inputs {
  set clock [dict get $clock_of $clock_port]
  set port [get_ports $name]
  set_input_delay 0 -clock $clock -max $port
  set_input_delay 0 -clock $clock -min $port
}
for {set point 0} {$point < [llength $drives]} {incr point} {
  lassign [lindex $drives $point] kind value
  if {$kind eq "ramp"} {
    set_input_transition $value $input_ports
  } else {
    set_driving_cell -lib_cell $value $input_ports
  }

  # The port's own arrival holds the driving cell's delay, which the
  # arrival property leaves out, so it is read from the path's first point.
  set port_arrivals [dict create]
  dict for {name clock_port} $inputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay]
        if {[llength $ends] == 0} {
          error "port_tables: no $edge $delay path from $name"
        }
        dict set port_arrivals $name $edge $delay \
          [get_property [lindex [get_property [lindex $ends 0] points] 0] arrival]
      }
    }
  }

  for {set slew 0} {$slew < $clock_points} {incr slew} {
    set_clock_slews $slew
    dict for {name clock_port} $inputs {
      set period [get_property [dict get $clock_of $clock_port] period]
      set port [get_ports $name]
      set values {}
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
          error "port_tables: no $edge slack at $name"
        }
        set late [dict get $port_arrivals $name $edge max]
        set early [dict get $port_arrivals $name $edge min]
        lappend values [format %.4f [expr {$period - $setup - $late}]] [format %.4f [expr {$early - $hold}]] \
          [port_value $port slew_max_$edge] [port_value $port slew_min_$edge]
      }
      puts $result [list input $name $slew $point {*}$values]
    }
  }
}

# Clock-to-output delays without the derates, which a session that reads
# the view applies to them as to any cell
unset_timing_derate
set output_points [llength [lindex [dict values $outputs] 0 1]]
for {set slew 0} {$slew < $clock_points} {incr slew} {
  set_clock_slews $slew
  for {set point 0} {$point < $output_points} {incr point} {
    dict for {name entry} $outputs {
      set_load [lindex $entry 1 $point] [get_ports $name]
    }
    dict for {name entry} $outputs {
      set port [get_ports $name]
      set clock_port [get_ports [lindex $entry 0]]
      set values {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set edge [string map {_fall _rise} $property]
        lappend values [format %.4f [expr {[port_value $port $property] - [port_value $clock_port $edge]}]]
      }
      puts $result [list output $name $slew $point {*}$values]
    }
  }
}
close $result
