# ----------------------------------------------------------------------
# model_readback.tcl    Top Liberty timed as a cell by the timer
# ----------------------------------------------------------------------

read_liberty $::env(LIBERTY_FILE)
read_verilog $::env(WRAPPER_FILE)
link_design $::env(WRAPPER_NAME)
read_sdc $::env(SDC_FILE)

set result [open $::env(RESULT_FILE) w]
set count 0
foreach name [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  if {![regexp $::env(PORT_PATTERN) $name]} {
    continue
  }
  set port [get_ports $name]
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $port $property]
    if {![string is double -strict $value]} {
      error "model_readback: no $property at $name"
    }
    lappend arrivals [format %.4f $value]
  }
  puts $result "$name $arrivals"
  incr count
}
close $result
puts "model_readback: $count ports in $::env(RESULT_FILE)"
