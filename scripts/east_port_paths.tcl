# ----------------------------------------------------------------------
# east_port_paths.tcl    Routed top paths at every east port
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Pessimism removal off: the port budgets count from a reference register
# whose clock path is shared with every port register, and its credit
# makes report_checks pick a path other than the longest (or shortest)
# one, which is what a Liberty arc stands for.
set sta_crpr_enabled 0

set report $::env(REPORT_FILE)
set ports [get_ports $::env(PORTS)]
if {[llength $ports] == 0} {
  error "east_port_paths: no port matches $::env(PORTS)"
}

# One path per port, edge and check
# Each path shows the clock port and the port itself with their slews,
# so that the Liberty tables can be read at the same transitions.
set channel [open $report w]
puts $channel "corner $corner"
puts $channel "spef $::env(SPEF_FILE)"
puts $channel "sdc $::env(SDC_FILE)"
close $channel

set count 0
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  foreach edge {rise fall} {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set where [list -${edge}_from [get_ports $port]]
      } else {
        set where [list -${edge}_to [get_ports $port]]
      }
      set channel [open $report a]
      puts $channel "\n#### port $port $direction $edge $delay"
      close $channel
      report_checks {*}$where -path_delay $delay -format full_clock_expanded \
        -fields {slew capacitance input_pins} -digits 3 >> $report
      incr count
    }
  }
}
puts "east_port_paths: $count reports for [llength $ports] ports in $report"
