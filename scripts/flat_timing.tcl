# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with every slice
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

# Rising-edge clock arrival at a register clock pin, midway between early
# and late, from report_arrival
proc rise_arrival {pin clock} {
  tee -quiet -variable ::arrival_text [list report_arrival -digits 3 $pin]
  foreach line [split $::arrival_text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" [string trim $line] -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "flat_timing: no rising arrival of $clock at [get_full_name $pin]"
}

# ----------------------------------------------------------------------
# Placement estimates of one level
# ----------------------------------------------------------------------

# Before routing there is no extracted SPEF, so each level's placed
# database writes its estimated wires as SPEF, and the flat run reads
# those in the same way.
if {$::env(STEP) eq "estimate"} {
  read_db $::env(INPUT_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  exit 0
}

# ----------------------------------------------------------------------
# Port budget reference of the top alone
# ----------------------------------------------------------------------

# The top with the slice timing views, in one corner, as sign-off times
# it. Each clock gets the mean clock arrival that its port budgets count
# from, and the register nearest it with that register's clock arrival.
if {$::env(STEP) eq "reference"} {
  read_db $::env(INPUT_DB)
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
  read_sdc $::env(SDC_FILE)

  set reference [open $::env(REFERENCE_FILE) w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set mean [format %.3f [mean_clock_arrival $clock]]
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      puts $reference [list $clock none 0.0 $mean]
      continue
    }
    set pin [lindex $words $index+1]
    puts $reference [list $clock [get_full_name $pin] [format %.3f [rise_arrival $pin $clock]] $mean]
  }
  close $reference
  exit 0
}

# ----------------------------------------------------------------------
# Flat netlist and parasitics
# ----------------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tmu_top

read_spef $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_slice_$index $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------
# Constraints with the top's own reference
# ----------------------------------------------------------------------

set references [dict create]
set means [dict create]
set mean_calls [dict create]
set channel [open $::env(REFERENCE_FILE)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 4} {
    error "flat_timing: unparsed reference line '$line'"
  }
  lassign $line clock pin arrival mean
  dict set references $clock [list $pin $arrival]
  dict set means $clock $mean
}
close $channel
if {[dict size $references] == 0} {
  error "flat_timing: no references in $::env(REFERENCE_FILE)"
}

# The SDC asks sign-off's at_mean_arrival for the register nearest the
# mean clock arrival, and mean_clock_arrival for the mean itself, and in
# the flat netlist the slices' registers count among those sinks. Once
# the SDC has sourced sign-off's SDC procedures, both are replaced by ones
# that return the register and the mean of the top-alone session, so
# every port budget counts from the same place as in the top's own run.
proc top_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "flat_timing: the top-alone session gave no reference for $clock"
  }
  dict incr ::reference_calls $clock
  set pin [lindex [dict get $::references $clock] 0]
  if {$pin eq "none"} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [get_pins $pin]]
}

proc top_mean {clock {corner ""}} {
  if {![dict exists $::means $clock]} {
    error "flat_timing: the top-alone session gave no mean for $clock"
  }
  dict incr ::mean_calls $clock
  return [dict get $::means $clock]
}

proc impose_reference {command code result operation} {
  if {[info procs at_mean_arrival] ne "" && [info body at_mean_arrival] ne [info body top_reference]} {
    proc at_mean_arrival {clock} [info body top_reference]
  }
  if {[info procs mean_clock_arrival] ne "" && [info body mean_clock_arrival] ne [info body top_mean]} {
    proc mean_clock_arrival {clock {corner ""}} [info body top_mean]
  }
}

set reference_calls [dict create]
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
trace add execution source leave impose_reference
read_sdc $::env(SDC_FILE)
trace remove execution source leave impose_reference

set mode   $::env(MODE)
set corner $::env(CORNER)
set lines  {}
set failed 0

# The SDC asks for the reference register only in sessions of several
# corners, so the mean is the reading that must have been asked for
dict for {clock reference} $references {
  if {![dict exists $reference_calls $clock]} {
    continue
  }
  lassign $reference pin top_arrival
  if {$pin eq "none"} {
    lappend lines [format "%-6s %-3s ref    %-10s ideal clock" $mode $corner $clock]
    continue
  }
  set flat_arrival [rise_arrival [get_pins $pin] $clock]
  lappend lines [format "%-6s %-3s ref    %-10s %s top %.1f ps flat %.1f ps" \
    $mode $corner $clock $pin $top_arrival $flat_arrival]
}

dict for {clock mean} $means {
  if {![dict exists $mean_calls $clock]} {
    error "flat_timing: the SDC never asked for the mean arrival of $clock"
  }
  lappend lines [format "%-6s %-3s mean   %-10s top %.1f ps" $mode $corner $clock $mean]
}

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------

foreach check {setup hold} {
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  set fields {}
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set worst_path [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
    if {[llength $worst_path] == 0} {
      error "flat_timing: no $check paths for clock $clock in mode $mode"
    }
    set worst [get_property $worst_path slack]

    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -path_group $clock -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
    }
    if {$worst < 0} { set failed 1 }
    lappend fields [format "%-10s wns %8.1f tns %10.1f" $clock $worst $total]
  }
  lappend lines [format "%-6s %-3s %-6s %s  (%s)" $mode $corner $check [join $fields "  "] $::env(PARASITICS)]
}

# ----------------------------------------------------------------------
# Paths between the spine and the slices
# ----------------------------------------------------------------------

# Top registers to slice registers through the slice input pins, and
# slice registers to top registers through the slice output pins. These
# paths are timed against the slice views in the top's own run, so the
# flat run is their check.
set top_registers {}
foreach cell [all_registers -cells] {
  if {![string match u_slice_* [get_full_name $cell]]} {
    lappend top_registers $cell
  }
}
set slice_inputs {}
set slice_outputs {}
foreach pin [get_pins -of_objects [get_cells u_slice_*]] {
  if {[string match */core_clk [get_full_name $pin]]} { continue }
  switch [get_property $pin direction] {
    input  { lappend slice_inputs $pin }
    output { lappend slice_outputs $pin }
  }
}
if {[llength $top_registers] == 0 || [llength $slice_inputs] == 0 || [llength $slice_outputs] == 0} {
  error "flat_timing: no top registers or slice pins found"
}

foreach check {setup hold} {
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  foreach {label options} [list \
      "into slices"   [list -from $top_registers -through $slice_inputs] \
      "out of slices" [list -through $slice_outputs -to $top_registers]] {
    set worst_path [find_timing_paths -path_delay $delay {*}$options -group_path_count 1]
    if {[llength $worst_path] == 0} {
      error "flat_timing: no $check paths $label in mode $mode"
    }
    set worst [get_property $worst_path slack]
    if {$worst < 0} { set failed 1 }
    lappend lines [format "%-6s %-3s %-6s %-13s wns %8.1f  %s -> %s" $mode $corner $check $label $worst \
      [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
  }
}

set result [open $::env(RESULT_FILE) w]
foreach line $lines {
  puts "flat_timing $line"
  puts $result $line
}
close $result
exit $failed
