# ----------------------------------------------------------------------
# check_ir_top.tcl    Static IR drop of the top with slice currents
# ----------------------------------------------------------------------

set start_ms [clock milliseconds]
set supply 0.7
set lines {}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc write_report {} {
  global lines report_file start_ms
  lappend lines [format "run_time        %.1f s" [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}

proc fail {reason} {
  note "FAIL  $reason"
  write_report
  exit 1
}

# ----------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------

if {![info exists ::env(REPORT_FILE)] || $::env(REPORT_FILE) eq ""} {
  puts "FAIL  REPORT_FILE is not set"
  exit 1
}
set report_file $::env(REPORT_FILE)
set work_dir [file dirname $report_file]
file mkdir $work_dir
file delete -force $report_file

foreach name {INPUT_DB SDC_FILE SPEF_FILE FLOW_DIR PLATFORM_DIR NUM_CORES BLOCKS BLOCK_VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

if {![info exists ::env(SLICE_POWER_MW)] || ![string is double -strict $::env(SLICE_POWER_MW)]
    || $::env(SLICE_POWER_MW) <= 0} {
  fail "SLICE_POWER_MW must give the power of one slice in mW"
}
set slice_power_mw $::env(SLICE_POWER_MW)
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "IR_LIMIT_PCT is not a positive number ($limit_pct)"
}

set platform $::env(PLATFORM_DIR)
set rc_file  $platform/setRC.tcl
set rcx_file $platform/rcx_patterns.rules
foreach path [list $::env(INPUT_DB) $::env(SDC_FILE) $::env(SPEF_FILE) $rc_file $rcx_file \
                   $::env(BLOCK_VIEWS_DIR)/tmu_slice.lef] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

note "design          [file normalize $::env(INPUT_DB)]"
note [format "slice_power     %.3f mW each" $slice_power_mw]
note [format "limit           %.2f %% of %.2f V per rail" $limit_pct $supply]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Layer and via resistance
# ----------------------------------------------------------------------

# The kit's RC settings give M1 to M7 per length (kohm/um at the layer's
# width) and each via (kohm), as the flow's extraction takes them. They
# give nothing for M8 and M9, so those come from the extraction rules
# (first RESOVER table of each metal, kohm/um at the table's width). The
# technology LEF has no resistance at all, and a layer left at zero would
# be guessed by the analysis.
set setrc_kohm {}
set via_kohm {}
set channel [open $rc_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set setrc_kohm $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
    dict set via_kohm $via $value
  }
}
close $channel

set rules_kohm {}
set rules_width {}
set rule_layer ""
set channel [open $rcx_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Metal (\d+) RESOVER 0$} $line -> number]} {
    set rule_layer M$number
  } elseif {$rule_layer ne "" && [regexp {^DIST count \d+ width (\S+)} $line -> width]} {
    dict set rules_width $rule_layer $width
  } elseif {$rule_layer ne "" && [dict exists $rules_width $rule_layer] && [llength $line] == 4} {
    dict set rules_kohm $rule_layer [lindex $line 3]
    set rule_layer ""
  }
}
close $channel

# Sheet resistance of each source, ohm per square at the layer's width
proc sheet {kohm_per_um width_um} {
  return [expr {$kohm_per_um * 1000.0 * $width_um}]
}

note ""
note "layer  setRC.tcl   rules       database    set         unit     from"
foreach number {1 2 3 4 5 6 7 8 9} {
  set name M$number
  set layer [$tech findLayer $name]
  set width_um [expr {[$layer getWidth] / double($dbu)}]
  set from_setrc ""
  set from_rules ""
  if {[dict exists $rules_kohm $name]} {
    if {abs([dict get $rules_width $name] - $width_um) > 1e-6} {
      fail "$name rule width [dict get $rules_width $name] um is not the layer width $width_um um"
    }
    set from_rules [sheet [dict get $rules_kohm $name] $width_um]
  }
  if {[dict exists $setrc_kohm $name]} {
    set from_setrc [sheet [dict get $setrc_kohm $name] $width_um]
    set value $from_setrc
    set origin setRC.tcl
  } elseif {$from_rules ne ""} {
    set value $from_rules
    set origin rcx_patterns.rules
  } else {
    fail "no resistance for $name in setRC.tcl or the extraction rules"
  }
  set previous [$layer getResistance]
  $layer setResistance $value
  foreach figure {from_setrc from_rules} {
    set $figure [expr {[set $figure] eq "" ? "none" : [format %.5f [set $figure]]}]
  }
  note [format "%-6s %-11s %-11s %-11.5f %-11.5f %-8s %s" $name $from_setrc $from_rules $previous $value ohm/sq $origin]
}
foreach number {1 2 3 4 5 6 7 8} {
  set name V$number
  set layer [$tech findLayer $name]
  if {![dict exists $via_kohm $name]} {
    fail "no resistance for $name in setRC.tcl"
  }
  set value [expr {[dict get $via_kohm $name] * 1000.0}]
  set previous [$layer getResistance]
  $layer setResistance $value
  note [format "%-6s %-11.5f %-11s %-11.5f %-11.5f %-8s %s" $name $value none $previous $value ohm/cut setRC.tcl]
}

# Every layer that holds a supply shape needs a resistance
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set seen_vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[dict exists $seen_vias $via]} { continue }
        dict set seen_vias $via 1
        foreach cut [$via getBoxes] {
          dict set supply_layers [[$cut getTechLayer] getName] 1
        }
      } else {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach name [dict keys $supply_layers] {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    fail "supply shapes on $name, which has no resistance"
  }
}
note "supply layers   [lsort [dict keys $supply_layers]]"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# No workload activity is read at the top. Every input toggles 0.1 times
# per period of its clock at 50 % duty, the timer propagates it, and the
# clock nets toggle at their clock's rate.
set_power_activity -input -activity 0.1 -duty 0.5
set power_report $work_dir/power.rpt
report_power -digits 4 > $power_report
set design_power_w ""
set channel [open $power_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> design_power_w]} { break }
}
close $channel
if {![string is double -strict $design_power_w]} {
  fail "no Total line in $power_report"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tmu_slice"} {
    lappend slices [$inst getName]
  }
}
if {[llength $slices] == 0} {
  fail "no tmu_slice instance in the design"
}
set slices [lsort -dictionary $slices]
set slice_names {}
foreach slice $slices {
  dict set slice_names $slice 1
  set_pdnsim_inst_power -inst $slice -power [expr {$slice_power_mw / 1000.0}]
}

# Slice views' own power, left out of the top cells' figure
set slice_report $work_dir/power_slices.rpt
report_power -instances [get_cells $slices] -digits 4 > $slice_report
set view_power_w 0.0
set view_count 0
set channel [open $slice_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
      && [dict exists $slice_names $name]} {
    set view_power_w [expr {$view_power_w + $total}]
    incr view_count
  }
}
close $channel
if {$view_count != [llength $slices]} {
  fail "$slice_report lists $view_count of [llength $slices] slices"
}
set top_power_w [expr {$design_power_w - $view_power_w}]
note ""
note [format "top_cells       %.2f mW (report_power at input activity 0.1, less %.2f mW of the slice views)" \
  [expr {$top_power_w * 1000.0}] [expr {$view_power_w * 1000.0}]]
note [format "slices          %d at %.3f mW, %.1f mW in all" [llength $slices] $slice_power_mw \
  [expr {[llength $slices] * $slice_power_mw}]]
note [format "total           %.1f mW, %.1f mA per rail at %.2f V" \
  [expr {$top_power_w * 1000.0 + [llength $slices] * $slice_power_mw}] \
  [expr {($top_power_w + [llength $slices] * $slice_power_mw / 1000.0) / $supply * 1000.0}] $supply]

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The package lands on the top's own M9 pin shapes only. Each shape is
# tiled with squares as wide as the shape, since a source file line is a
# square and the M9 pins run the full height of the die. The pin shapes
# that the grid also has on M1, M2, M6 and M8 at the die edge are left
# out, which the analysis would otherwise take as sources.
proc write_sources {net_name volts path} {
  global block dbu
  set count 0
  set channel [open $path w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { continue }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        for {set x [expr {$x0 + $size / 2}]} {$x - $size / 2 < $x1 - 1e-6} {set x [expr {$x + $size}]} {
          for {set y [expr {$y0 + $size / 2}]} {$y - $size / 2 < $y1 - 1e-6} {set y [expr {$y + $size}]} {
            puts $channel [format "%.4f, %.4f, %.4f, %.4f" \
              [expr {min($x, $x1 - $size / 2)}] [expr {min($y, $y1 - $size / 2)}] $size $volts]
            incr count
          }
        }
      }
    }
  }
  close $channel
  return $count
}

# ----------------------------------------------------------------------
# Drop analysis
# ----------------------------------------------------------------------

set rail_volts [list VDD $supply VSS 0.0]
set verdict PASS
set results {}
dict for {net_name volts} $rail_volts {
  set sources_file $work_dir/[string tolower $net_name].vsrc
  set voltage_file $work_dir/[string tolower $net_name]_voltage.csv
  set error_file   $work_dir/[string tolower $net_name]_errors.txt
  file delete -force $voltage_file $error_file
  set sources [write_sources $net_name $volts $sources_file]
  if {$sources == 0} {
    fail "$net_name has no pin shape on M9"
  }

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set rail_start [clock milliseconds]
  analyze_power_grid -net $net_name -vsrc $sources_file -voltage_file $voltage_file -error_file $error_file
  set rail_seconds [expr {([clock milliseconds] - $rail_start) / 1000.0}]

  if {[file exists $error_file] && [file size $error_file] > 0} {
    fail "$net_name grid faults in $error_file"
  }
  if {![file exists $voltage_file]} {
    fail "$net_name analysis wrote no $voltage_file"
  }

  # A power rail's worst pin is its lowest, a ground rail's its highest
  set sign [expr {$net_name eq "VDD" ? 1 : -1}]
  set worst ""
  set worst_cell ""
  set slice_worst {}
  set rows 0
  set channel [open $voltage_file]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage" $header]} {
    fail "$voltage_file has an unknown header: $header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set y [lindex $fields end-1]
    set x [lindex $fields end-2]
    set layer [lindex $fields end-3]
    set inst [join [lrange $fields 0 end-5] ,]
    if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "unparsed line in $voltage_file: $line"
    }
    incr rows
    set drop [expr {$sign * ($volts - $voltage)}]
    set row [list $drop $inst $layer $x $y]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst $row
    }
    if {[dict exists $slice_names $inst]} {
      dict set slice_worst $inst $drop
    } elseif {$worst_cell eq "" || $drop > [lindex $worst_cell 0]} {
      set worst_cell $row
    }
  }
  close $channel
  if {$rows == 0 || $worst eq ""} {
    fail "$voltage_file holds no pin voltage"
  }
  foreach slice $slices {
    if {![dict exists $slice_worst $slice]} {
      fail "$voltage_file has no $net_name pin of $slice"
    }
  }

  lassign $worst drop inst layer x y
  set drop_mv [expr {$drop * 1000.0}]
  set drop_pct [expr {100.0 * $drop / $supply}]
  set status [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set verdict FAIL
  }
  dict set results $net_name $drop_pct

  note ""
  note [format "%-4s sources     %d squares on the M9 pin shapes at %.2f V" $net_name $sources $volts]
  note [format "%-4s pins        %d, analysis %.1f s" $net_name $rows $rail_seconds]
  if {[dict exists $slice_names $inst]} {
    # The analysis gives a macro pin one voltage, that of its worst node,
    # and places it at the centre of the pin's extent.
    note [format "%-4s worst       %.3f mV (%.3f %%) at %s/%s, reported at (%.3f, %.3f) um, the centre of its pin straps" \
      $net_name $drop_mv $drop_pct $inst $net_name $x $y]
  } else {
    note [format "%-4s worst       %.3f mV (%.3f %%) at %s/%s on %s, (%.3f, %.3f) um" \
      $net_name $drop_mv $drop_pct $inst $net_name $layer $x $y]
  }
  lassign $worst_cell cell_drop cell_inst cell_layer cell_x cell_y
  note [format "%-4s worst_cell  %.3f mV (%.3f %%) at %s/%s on %s, (%.3f, %.3f) um" \
    $net_name [expr {$cell_drop * 1000.0}] [expr {100.0 * $cell_drop / $supply}] \
    $cell_inst $net_name $cell_layer $cell_x $cell_y]
  foreach slice $slices {
    set slice_drop [dict get $slice_worst $slice]
    note [format "%-4s %-11s %.3f mV (%.3f %%)" $net_name $slice \
      [expr {$slice_drop * 1000.0}] [expr {100.0 * $slice_drop / $supply}]]
  }
  note [format "%-4s %s        %.3f %% against %.2f %%" $net_name $status $drop_pct $limit_pct]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

note ""
note [format "%s  ir-top VDD %.3f %%, VSS %.3f %%, limit %s %%" $verdict [dict get $results VDD] [dict get $results VSS] $limit_pct]
write_report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
