# ----------------------------------------------------------------------
# measure_clocks.tcl    Port register latency and clock slew
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set mode  $::env(MODE)
set out   [open $::env(REPORT_FILE) w]
set misses 0

proc note {text} {
  puts $::out $text
  puts $text
}

proc miss {text} {
  incr ::misses
  note "MISS  $text"
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Port registers: sign-off's clock rule for ASAP7, within 5 % of the
# period or 30 ps of the mean clock arrival, whichever is wider. Either
# can be set lower to see the check fail.
set port_share  [expr {[info exists ::env(PORT_SHARE)] ? $::env(PORT_SHARE) : 0.05}]
set port_floor  [expr {[info exists ::env(PORT_FLOOR)] ? $::env(PORT_FLOOR) : 30.0}]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Extracted once the design has wires, estimated before, unless
# PARASITICS names one of the two
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(PARASITICS)]} {
  set routed [expr {$::env(PARASITICS) eq "extract"}]
}
if {$routed} {
  extract_layout [file rootname $::env(REPORT_FILE)].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
note [format "design         %s, mode %s, %s wires, corners %s" \
  $::env(DESIGN_NAME) $mode $parasitics $::corners]

# ----------------------------------------------------------------------
# Clock arrival at a register clock pin
# ----------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin, early and late, in one corner,
# read from report_arrival. A pin without a reading stops the script.
proc arrival {pin clock corner} {
  tee -quiet -variable ::arrival_text \
    [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
  foreach line [split $::arrival_text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" [string trim $line] -> early late]} {
      return [list $early $late]
    }
  }
  error "measure_clocks: no rising arrival of $clock at [get_full_name $pin] in $corner"
}

# Register clock pins of a clock: macros and clock gates left out
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    lappend pins $pin
  }
  return $pins
}

# Registers at the ends of timed paths from input ports and at the
# starts of timed paths to output ports, by clock
proc port_registers {clock} {
  set names [dict create]
  foreach end [find_timing_paths -from [all_inputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[get_property $pin is_port]} { continue }
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} { continue }
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$end startpoint]
    if {[get_property $pin is_port]} { continue }
    if {[$end startpoint_clock] eq "NULL" || [get_name [$end startpoint_clock]] ne $clock} { continue }
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# ----------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------

foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property $clock_object period]
  set limit [expr {max($port_share * $period, $port_floor)}]
  set pins [clock_pins $clock]
  if {[llength $pins] == 0} {
    miss "$clock: no register clock pins found"
    continue
  }
  set ports [port_registers $clock]

  foreach corner $::corners {
    set total 0.0
    set times [dict create]
    foreach pin $pins {
      lassign [arrival $pin $clock $corner] early late
      set time [expr {($early + $late) / 2.0}]
      dict set times [get_full_name [get_cells -of_objects $pin]] [list $time $early $late]
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [dict size $times]}]

    set low 1e30
    set high -1e30
    set earliest 1e30
    set latest -1e30
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {name time} $times {
      if {![dict exists $ports $name]} { continue }
      incr count
      lassign $time time early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_name $name
      }
    }
    if {$count == 0} {
      miss "$clock $corner: no port registers found"
      continue
    }
    note [format "%-10s %-3s registers %5d mean %7.1f ps | port registers %4d %7.1f to %7.1f ps, skew %6.1f ps, %6.1f ps off the mean (limit %.1f ps)" \
      $clock $corner [dict size $times] $mean $count $low $high [expr {$high - $low}] $worst $limit]
    note [format "%-10s %-3s insertion      port registers %4d %7.1f ps earliest, %7.1f ps latest" \
      $clock $corner $count $earliest $latest]
    if {$worst > $limit} {
      miss [format "%s %s: port register %s is %.1f ps off the mean, limit %.1f ps" \
        $clock $corner $worst_name $worst $limit]
    }
  }
}

# ----------------------------------------------------------------------
# Trunk to the hardened blocks
# ----------------------------------------------------------------------

# The insertion splits into the trunk (root to each block's clock pin)
# and the block's own tree, which the block's measurement gives
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set block_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} { continue }
      if {[catch {arrival $pin $clock [lindex $::corners 0]}]} { continue }
      lappend block_pins $pin
    }
  }
  if {[llength $block_pins] == 0} { continue }
  foreach corner $::corners {
    set low 1e30
    set high -1e30
    set total 0.0
    foreach pin $block_pins {
      lassign [arrival $pin $clock $corner] early late
      set time [expr {($early + $late) / 2.0}]
      set total [expr {$total + $time}]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    note [format "%-10s %-3s trunk          block pins %4d %7.1f to %7.1f ps, mean %7.1f ps" \
      $clock $corner [llength $block_pins] $low $high [expr {$total / [llength $block_pins]}]]
  }
}

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------

# Read only where the constraints limit slew on clock paths. The slew is
# the worse of the loaded corners at every pin of every clock net.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $sdc_text -> slew_limit]} {
  set checked 0
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { continue }
      set slew [get_property $pin slew_max]
      incr checked
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  note [format "clock_slew     %d pins, worst %.1f ps at %s (limit %s ps)" $checked $worst $worst_pin $slew_limit]
  if {$checked == 0} {
    miss "clock slew: no clock net pins found"
  } elseif {$worst > $slew_limit} {
    miss [format "clock slew: %.1f ps at %s, limit %s ps" $worst $worst_pin $slew_limit]
  }
} else {
  note "clock_slew     no clock path slew limit in $::env(SDC_FILE), not read"
}

note [format "misses         %d" $misses]
close $out
if {$misses > 0} {
  exit 1
}
