# ----------------------------------------------------------------------
# east_port_points.tcl    Routed top output arrivals at given slews, loads
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Points
# Each line holds the late and early core_clk slew at the port, an output
# port, the load outside it and the constraints' load, which goes back on
# after the point, so only one port differs at a time. The clock port's
# own arrival closes each result line, as the figures count from it.
set clock [get_ports core_clk]
set points [open $::env(POINTS_FILE)]
set result [open $::env(RESULT_FILE) w]
set slews ""
set count 0
while {[gets $points line] >= 0} {
  if {[llength $line] != 5} {
    error "east_port_points: cannot read '$line'"
  }
  lassign $line late early name load load_back
  if {"$late $early" ne $slews} {
    set_input_transition -max $late $clock
    set_input_transition -min $early $clock
    set slews "$late $early"
  }
  set port [get_ports $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
    error "east_port_points: $name is no output port"
  }
  set_load $load $port
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $port $property]
    if {![string is double -strict $value]} {
      error "east_port_points: no $property at $name"
    }
    lappend arrivals [format %.4f $value]
  }
  set_load $load_back $port
  lappend arrivals [format %.4f [get_property $clock arrival_max_rise]] \
    [format %.4f [get_property $clock arrival_min_rise]]
  puts $result "$late $early $name $load $load_back $arrivals"
  incr count
}
close $points
close $result
puts "east_port_points: $count points in $::env(RESULT_FILE)"
