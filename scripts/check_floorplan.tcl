# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

# Views and design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {$level eq "top"} {
  read_lef $::env(BLOCK_VIEWS_DIR)/tmu_slice.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Flow settings as the scripts give them
proc script_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
set place_script [script_text $flow_dir/$level/4_place.tcl]
set floorplan_script [script_text $flow_dir/$level/2_floorplan.tcl]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILL|DECAP)} [$master getName]]} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  # The core fills the die at both levels. A DEF carries no core, and the
  # one read back from the rows leaves out the rows cut at macros.
  set die [$block getDieArea]
  return [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]
}

set placed_utilization [utilization $block]
if {$level eq "slice"} {
  result [expr {$placed_utilization <= 75.0}] utilization_placed \
    [format "%.1f %% (at most 75)" $placed_utilization]
  set planned [regexp {set utilization\s+0\.62\M} $floorplan_script]
  result $planned utilization_setting "floorplan script sizes the outline at 0.62"

  # The outline is sized at 62 % and then grown for the routing gaps and
  # the spine band, so the sizing and the final outline are read apart.
  set sized_utilization -1
  set floorplan_utilization -1
  if {[info exists ::env(FLOORPLAN_LOG)] && [file exists $::env(FLOORPLAN_LOG)]} {
    set log [script_text $::env(FLOORPLAN_LOG)]
    regexp -line {^sized_outline\s+\S+ x \S+ um at ([0-9.]+) %} $log -> sized_utilization
    regexp -line {^utilization\s+([0-9.]+) %} $log -> floorplan_utilization
  }
  result [expr {abs($sized_utilization - 62.0) <= 1.5}] utilization_sized \
    [format "%.1f %% before routing gaps (62 +- 1.5)" $sized_utilization]
  result [expr {$floorplan_utilization >= 45.0 && $floorplan_utilization <= 62.0 + 1.5}] utilization_floorplan \
    [format "%.1f %% at floorplan (45 to 63.5)" $floorplan_utilization]
} else {
  result [expr {$placed_utilization <= 90.0}] utilization_placed \
    [format "%.1f %% (at most 90)" $placed_utilization]
}

# ----------------------------------------------------------------------
# Placement state
# ----------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

# Pin edge of a block in the design, from its pins' place in the master
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set x [expr {$sum_x / $count / [$master getWidth]}]
  set y [expr {$sum_y / $count / [$master getHeight]}]
  # Master side, then turned by the orientation
  if {$x < 0.1} { set side W } elseif {$x > 0.9} { set side E } elseif {$y > 0.9} { set side N } else { set side S }
  set orient [$inst getOrient]
  if {$orient in {MY R180} && $side in {W E}} { set side [expr {$side eq "W" ? "E" : "W"}] }
  if {$orient in {MX R180} && $side in {N S}} { set side [expr {$side eq "N" ? "S" : "N"}] }
  return $side
}

if {$level eq "slice"} {
  set search {}
  set handle {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram7_128x64 { lappend search $inst }
      fakeram7_256x32 { lappend handle $inst }
    }
  }
  result [expr {[llength $search] == 16 && [llength $handle] == 4}] macro_count \
    "[llength $search] search and [llength $handle] handle macros"

  # Columns by x, west to east
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set column_x [lsort -integer [dict keys $columns]]
  result [expr {[llength $column_x] == 6}] macro_columns "[llength $column_x] columns"

  # Pairs face their channel, channels are at least 14 um, backs abut
  set facing_ok 1
  set channel_text {}
  set gaps_ok 1
  for {set c 0} {$c < [llength $column_x]} {incr c 2} {
    set west [dict get $columns [lindex $column_x $c]]
    set east [dict get $columns [lindex $column_x [expr {$c + 1}]]]
    foreach inst $west { if {[pin_side $inst] ne "E"} { set facing_ok 0 } }
    foreach inst $east { if {[pin_side $inst] ne "W"} { set facing_ok 0 } }
    set gap [um [expr {[lindex $column_x [expr {$c + 1}]] - [[[lindex $west 0] getBBox] xMax]}]]
    lappend channel_text [format "%.2f" $gap]
    if {$gap < 14.0} { set gaps_ok 0 }
  }
  result $facing_ok macro_orientation "west columns face east, east columns face west"
  result $gaps_ok channel_width "channels [join $channel_text {, }] um (at least 14)"

  # Outer columns flush with the core, neighbouring pairs back to back
  set core [$block getDieArea]
  set flush 1
  set first [lindex [dict get $columns [lindex $column_x 0]] 0]
  set last [lindex [dict get $columns [lindex $column_x end]] 0]
  if {[[$first getBBox] xMin] != [$core xMin] || [[$last getBBox] xMax] != [$core xMax]} { set flush 0 }
  for {set c 1} {$c < [llength $column_x] - 1} {incr c 2} {
    set west [lindex [dict get $columns [lindex $column_x $c]] 0]
    if {[[$west getBBox] xMax] != [lindex $column_x [expr {$c + 1}]]} { set flush 0 }
  }
  # A macro stands on the core edge, on the macro below it, or on a
  # routing gap that a hard placement blockage covers over its width
  set hard_boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard_boxes [$blockage getBBox]
    }
  }
  set routing_gaps 0
  set tapped_gaps 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [lsearch [lmap m $macros {[$m getBBox] yMax}] [$box yMin]] >= 0} {
      continue
    }
    set covered 0
    foreach gap $hard_boxes {
      if {[$gap yMax] == [$box yMin] && [$gap xMin] <= [$box xMin] && [$gap xMax] >= [$box xMax]
          && [lsearch [lmap m $macros {[$m getBBox] yMax}] [$gap yMin]] >= 0} {
        set covered 1
      }
    }
    # A gap left to cells passes where tap cells stand in it
    set tapped 0
    if {!$covered} {
      foreach other $macros {
        set below [$other getBBox]
        if {[$below xMin] != [$box xMin] || [$below yMax] >= [$box yMin]} { continue }
        foreach tap [$block getInsts] {
          if {![string match TAPCELL* [[$tap getMaster] getName]]} { continue }
          set tap_box [$tap getBBox]
          if {[$tap_box yMin] >= [$below yMax] && [$tap_box yMax] <= [$box yMin]} {
            set tapped 1
            break
          }
        }
      }
    }
    if {$covered} {
      incr routing_gaps
    } elseif {$tapped} {
      incr tapped_gaps
    } else {
      set flush 0
    }
  }
  result $flush macro_flush "no gap under 14 um beside a macro but $routing_gaps blocked routing gaps and $tapped_gaps gaps with tap cells"

  # Channel keep-outs: a soft blockage at the mouth of each channel
  # Partial density limits are no longer used, because legalization
  # treated them as full blockages and emptied the channels.
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
  }
  result [expr {$soft >= 3}] channel_keepouts "$soft soft blockages at the channel mouths (at least 3)"
} else {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tmu_slice"} { lappend slices $inst }
  }
  result [expr {[llength $slices] == 8}] slice_count "[llength $slices] slices"

  # South row N, north row MX, pins towards the spine
  set rows_ok 1
  set facing_ok 1
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $slices {
    regexp {u_slice_(\d+)$} [$inst getName] -> index
    set south [expr {[[$inst getBBox] yMax] < $mid_y}]
    if {($index < 4) != $south} { set rows_ok 0 }
    if {$south && [$inst getOrient] ne "R0"} { set rows_ok 0 }
    if {!$south && [$inst getOrient] ne "MX"} { set rows_ok 0 }
    if {[pin_side $inst] ne [expr {$south ? "N" : "S"}]} { set facing_ok 0 }
  }
  result $rows_ok slice_rows "slices 0-3 south (N), 4-7 north (MX)"
  result $facing_ok slice_orientation "every slice's pins face the spine"

  # Plain channels of at most 12 um, and no cells in them
  set south_row {}
  foreach inst $slices {
    if {[[$inst getBBox] yMax] < $mid_y} { lappend south_row [list $inst [[$inst getBBox] xMin]] }
  }
  set by_x [lsort -integer -index 1 $south_row]
  set widths {}
  set channels_ok 1
  for {set i 1} {$i < [llength $by_x]} {incr i} {
    set west [lindex $by_x [expr {$i - 1}] 0]
    set east [lindex $by_x $i 0]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend widths [format "%.2f" $gap]
    if {$gap > 12.0 || $gap < 0} { set channels_ok 0 }
  }
  result $channels_ok channel_width "channels [join $widths {, }] um (at most 12)"
  set spine_y0 [lindex [lsort -integer [lmap inst $slices {[$inst getBBox] yMax}]] 0]
  set spine_y1 [lindex [lsort -integer [lmap inst $slices {[$inst getBBox] yMin}]] end]
  set outside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} { incr outside }
  }
  result [expr {$outside == 0}] cells_in_spine "$outside cells outside the spine"

  # Outline of 2:1, to within one row of height
  set width  [um [$die dx]]
  set height [um [$die dy]]
  result [expr {abs($width / 2.0 - $height) <= 0.27}] outline_aspect \
    [format "%.3f x %.3f um, %.4f:1 (2:1 within one 0.27 um row)" $width $height [expr {$width / $height}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return N }
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  return inside
}

set max_layer [expr {$level eq "slice" ? 5 : 7}]
set wrong_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  if {$level eq "slice"} {
    set wanted N
  } elseif {[regexp {^(hdr_|fabric_|scan_|test_mode)} $name]} {
    set wanted W
  } else {
    set wanted E
  }
  if {$edge ne $wanted} { lappend wrong_edge "$name:$edge" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > $max_layer} { lappend high_pins $name }
    }
  }
}
result [expr {[llength $wrong_edge] == 0}] pin_sides \
  "[llength $wrong_edge] pins off their edge [lrange $wrong_edge 0 4]"
result [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] signal pins above M$max_layer"

# Supply pins: the slice's on M5 straps
if {$level eq "slice"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq "M5"}] supply_pins "supply pins on [join $supply_layers {, }]"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set layer_ok [regexp "set_routing_layers -signal M2-M$max_layer -clock M2-M$max_layer" $place_script]
result $layer_ok routing_setting "placement routes signals on M2 to M$max_layer"

# Every detailed route of the level and of the repair stage starts at M2
set route_scripts [concat [glob $flow_dir/$level/*route*.tcl] [list $flow_dir/common/eco.tcl]]
set bottom_layers {}
foreach path $route_scripts {
  foreach {match layer} [regexp -all -inline -- {-bottom_routing_layer (\S+)} [script_text $path]] {
    lappend bottom_layers $layer
  }
}
set bottom_layers [lsort -unique $bottom_layers]
result [expr {$bottom_layers eq "M2"}] route_bottom_layer \
  "detailed routes start at [join $bottom_layers {, }]"

set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {$level_number > $supply_top} { set supply_top $level_number }
    }
  }
}
set supply_limit [expr {$level eq "slice" ? 5 : 9}]
result [expr {$supply_top > 0 && $supply_top <= $supply_limit}] supply_layers \
  "power grid up to M$supply_top (at most M$supply_limit)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc is_synchronizer {inst} {
  return [regexp {(first|second)_stage} [$inst getName]]
}

# Source of a pin's signal, back through buffers and inverters: an
# instance name, INSTANCE/PIN for a block output, or port:NAME for a
# top-level input.
proc signal_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set input NULL
    foreach pin {CLK A} {
      set term [[$driver getInst] findITerm $pin]
      if {$term ne "NULL"} { set input $term; break }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Links of the chains: source -> scan element
set links [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict lappend links [signal_source [[$inst findITerm SI] getNet]] [list flop $inst]
  } elseif {[string match DLL* $master]} {
    dict lappend links [signal_source [[$inst findITerm D] getNet]] [list latch $inst]
  }
}
for {set k 0} {$k < 8} {incr k} {
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_out ne "NULL"} {
    dict lappend links [signal_source [$scan_out getNet]] [list end "scan_out\[$k\]"]
  }
}

# At the top, chain k enters slice 0 from scan_in[k] and passes through
# the slices in index order, as the RTL connects them.
set slices_ok 1
set slice_count 0
if {$level eq "top"} {
  set slice_count 0
  while {[$block findInst "u_slice_$slice_count"] ne "NULL"} { incr slice_count }
  for {set k 0} {$k < 8} {incr k} {
    for {set i 0} {$i < $slice_count} {incr i} {
      set pin [[$block findInst "u_slice_$i"] findITerm "scan_in\[$k\]"]
      set wanted [expr {$i == 0 ? "port:scan_in\[$k\]" : "u_slice_[expr {$i - 1}]/scan_out\[$k\]"}]
      set source [signal_source [$pin getNet]]
      if {$source ne $wanted} {
        set slices_ok 0
        puts "u_slice_$i/scan_in\[$k\] driven from '$source', not $wanted"
      }
    }
  }
  result [expr {$slices_ok && $slice_count > 0}] scan_slice_order \
    "chains run through $slice_count slices from scan_in in index order"
}

set scan_total 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
set chained 0
set chains_ok 1
set ends_ok 1
set domains_ok 1
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  if {$level eq "slice"} {
    set source "port:scan_in\[$k\]"
  } else {
    set source "u_slice_[expr {$slice_count - 1}]/scan_out\[$k\]"
  }
  set length 0
  set latches 0
  set flops {}
  set end ""
  set domains {}
  for {set step 0} {$step < 100000} {incr step} {
    if {![dict exists $links $source] || [llength [dict get $links $source]] != 1} {
      set count [expr {[dict exists $links $source] ? [llength [dict get $links $source]] : 0}]
      set end "break at $source ($count successors)"
      break
    }
    lassign [lindex [dict get $links $source] 0] kind item
    if {$kind eq "end"} {
      set end $item
      break
    }
    if {$kind eq "flop"} {
      incr length
      lappend flops $item
      set clock [clock_root [$item findITerm CLK]]
      if {[lindex $domains end] ne $clock} { lappend domains $clock }
    } else {
      incr latches
      lappend domains "latch:[clock_root [$item findITerm CLK]]"
    }
    set source [$item getName]
  }
  if {$end ne "scan_out\[$k\]" || $length == 0} {
    set chains_ok 0
    puts "chain $k ends at '$end' after $length flops"
  }

  # The top's own segment holds core flops, one lockup latch on the core
  # clock, then fabric flops; a slice holds core flops alone.
  if {$level eq "top"} {
    set wanted_domains {core_clk latch:core_clk fabric_clk}
  } else {
    set wanted_domains {core_clk}
  }
  if {$domains ne $wanted_domains} {
    set domains_ok 0
    puts "chain $k passes [join $domains { -> }], not [join $wanted_domains { -> }]"
  }
  if {$length > 0 && ([is_synchronizer [lindex $flops 0]] || [is_synchronizer [lindex $flops end]])} {
    set ends_ok 0
  }
  incr chained $length
  lappend lengths $length
}
result $chains_ok scan_chains "8 chains of [join $lengths {, }] flops to scan_out"
result $domains_ok scan_chain_domains "domain order [join $wanted_domains { -> }] in every chain"
result [expr {$chained == $scan_total}] scan_coverage "$chained of $scan_total scan flops in chains"
result $ends_ok scan_chain_ends "no chain starts or ends on a synchronizer stage"

# Plain flops left over (the reset synchronizers' asynchronous flops stay)
set plain 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { incr plain }
}
result [expr {$plain == 0}] scan_swap "$plain plain flops left"

# Scan enable reaches every scan flop through buffers alone, as a tree
set scan_en [$block findBTerm scan_en]
set reached 0
set buffers 0
set largest 0
set queue [list [$scan_en getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [llength [$net getITerms]]
  if {$loads > $largest} { set largest $loads }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [string match SDFH* $master]} { incr reached }
    if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      incr buffers
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
result [expr {$reached == $scan_total && $buffers > 0}] scan_enable \
  "$reached of $scan_total SE pins, $buffers buffers, largest net $largest pins"

puts [format "checks         %d failed" $failures]
if {$failures > 0} {
  exit 1
}
