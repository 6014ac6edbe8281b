# ----------------------------------------------------------------------
# views.tcl    Abstract and timing view of one corner
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(INPUT_DB)

# The constraints come without their set_driving_cell lines, which
# write_timing_model would count into every arc.
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ne "place"}]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted wires once the slice is routed, estimates before
if {$::env(VIEW_SOURCE) eq "layout"} {
  extract_layout $::env(STAGE_DIR)/${::env(DESIGN_NAME)}_$corner.spef
} else {
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name \
  $::env(STAGE_DIR)/${name}_$corner.lib

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Blockage of one layer: the outline less the windows, in bands of y
proc blockage_rects {outline windows} {
  lassign $outline x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach window $windows {
    lappend cuts [lindex $window 1] [lindex $window 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set last [dict create]
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $ya && $wy1 >= $yb} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {$a > $x} { lappend free [list $x $a] }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x1} { lappend free [list $x $x1] }
    foreach span $free {
      lassign $span a b
      if {[dict exists $last $span] && [lindex $rects [dict get $last $span] 3] == $ya} {
        lset rects [dict get $last $span] 3 $yb
      } else {
        dict set last $span [llength $rects]
        lappend rects [list $a $ya $b $yb]
      }
    }
  }
  return $rects
}

# write_abstract_lef -bloat_occupied_layers blocks every used layer over
# the outline and 23 nm beyond it, over the pins too, so the top's router
# found no access to the 37 nm deep M3 pins (DRT-0073). The blockage is
# cut back to the outline here, and each signal pin gets a window of two
# track pitches on either side of it along the edge, on its own layer.
# One pitch was too little on M5, because the router spaces wires from a
# blockage as from wide metal (72 nm on M5), and the access via on M6
# reaches 91 nm into the north row. Inward the window stops at the pin's
# own depth: a window two pitches deeper opened a band along the edge
# where the slice keeps wires of other nets, and a top VIA56 landed in it
# beside one of them (an LVS short and two M5.S.2 markers).
proc open_pin_windows {file} {
  set tech [ord::get_db_tech]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set units 1000
  set outline {}
  set windows [dict create]
  set pin ""
  set signal 0
  set layer ""
  set obs_start -1
  set obs_end -1
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      DATABASE { set units [lindex $words 2] }
      SIZE {
        set outline [list 0 0 [expr {round([lindex $words 1] * $units)}] \
          [expr {round([lindex $words 3] * $units)}]]
      }
      PIN { set pin [lindex $words 1]; set signal 0 }
      USE { set signal [expr {[lindex $words 1] in {SIGNAL CLOCK}}] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $signal} {
          set reach [expr {round(2.0 * [[$tech findLayer $layer] getPitch] \
            / [$tech getDbUnitsPerMicron] * $units)}]
          lassign [lmap value [lrange $words 1 4] {expr {round($value * $units)}}] x0 y0 x1 y1
          lassign $outline ox0 oy0 ox1 oy1
          dict lappend windows $layer [list \
            [expr {max($ox0, $x0 - $reach)}] [expr {max($oy0, $y0)}] \
            [expr {min($ox1, $x1 + $reach)}] [expr {min($oy1, $y1 + $reach)}]]
        }
      }
      OBS { set obs_start $index; set pin "" }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
        if {$obs_start >= 0 && $obs_end < 0 && [llength $words] == 1} { set obs_end $index }
      }
    }
    incr index
  }
  if {$obs_start < 0 || $obs_end < 0 || $outline eq {}} {
    error "views: no outline or blockage in $file"
  }

  # Layers of the blockage, in their order
  set layers {}
  foreach line [lrange $lines $obs_start $obs_end] {
    if {[regexp {LAYER (\S+)} $line -> layer_name]} { lappend layers $layer_name }
  }
  set blockage [list "  OBS"]
  set opened 0
  foreach layer_name $layers {
    set layer_windows [expr {[dict exists $windows $layer_name] ? [dict get $windows $layer_name] : {}}]
    incr opened [llength $layer_windows]
    lappend blockage "    LAYER $layer_name ;"
    foreach rect [blockage_rects $outline $layer_windows] {
      lappend blockage [format "     RECT  %s ;" [join [lmap value $rect {
        format %.3f [expr {double($value) / $units}]}] " "]]
    }
  }
  lappend blockage "  END"

  set lines [concat [lrange $lines 0 [expr {$obs_start - 1}]] $blockage \
    [lrange $lines [expr {$obs_end + 1}] end]]
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts [format "pin_windows    %d" $opened]
}

# ----------------------------------------------------------------------
# Supply metal beyond the outline
# ----------------------------------------------------------------------

# The via stacks that join the edge rails to the M5 straps have M3 and M4
# landing shapes centred on the rail, so they reach 17 nm past the
# outline, where the cut-back blockage no longer covers them. The top's
# router then took them for free space and drew three M3 corner spacing
# markers (M3.S.6) against them on the slice edges. Each such piece is
# added to the blockage as it is drawn.
proc add_overhang_blockage {file layers} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pieces [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} { continue }
          set x0 [$shape xMin]; set y0 [$shape yMin]
          set x1 [$shape xMax]; set y1 [$shape yMax]
          set inside [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
            [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
          if {$inside eq [list $x0 $y0 $x1 $y1]} { continue }
          # Outside part, in at most four bands around the outline
          lassign $inside ix0 iy0 ix1 iy1
          foreach band [list [list $x0 $y0 $x1 $iy0] [list $x0 $iy1 $x1 $y1] \
                          [list $x0 $iy0 $ix0 $iy1] [list $ix1 $iy0 $x1 $iy1]] {
            lassign $band bx0 by0 bx1 by1
            if {$bx1 > $bx0 && $by1 > $by0} {
              dict set pieces [$layer getName] $band 1
            }
          }
        }
      }
    }
  }

  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set obs [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $obs $lines "  END"]
  if {$obs < 0 || $end < 0} {
    error "views: no blockage in $file"
  }
  set added {}
  set count 0
  foreach layer_name $layers {
    if {![dict exists $pieces $layer_name]} { continue }
    # Pieces of one stack overlap: each group becomes its bounding box
    set merged {}
    foreach rect [lsort -integer -index 0 [dict keys [dict get $pieces $layer_name]]] {
      lassign $rect x0 y0 x1 y1
      set index 0
      set joined 0
      foreach other $merged {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 <= $ox1 && $x1 >= $ox0 && $y0 <= $oy1 && $y1 >= $oy0} {
          lset merged $index [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] \
            [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
          set joined 1
          break
        }
        incr index
      }
      if {!$joined} { lappend merged $rect }
    }
    lappend added "    LAYER $layer_name ;"
    foreach rect $merged {
      lappend added [format "     RECT  %s ;" [join [lmap value $rect {
        format %.3f [expr {double($value) / $units}]}] " "]]
      incr count
    }
  }
  set lines [concat [lrange $lines 0 [expr {$end - 1}]] $added [lrange $lines $end end]]
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts [format "overhang       %d shapes" $count]
}

# ----------------------------------------------------------------------
# Abstract for sign-off, with supply pins cut at the rail pitch
# ----------------------------------------------------------------------

# Sign-off's drop analysis feeds a hardened block's current into the top
# grid at the middle of each of its supply pin shapes. The abstract has
# one shape for each M5 strap, the whole height of the slice, so each
# slice's current went in at 26 points a net, and through the one via
# stack beside each (9.6 % of drop at the top). The slice's M2 rails
# join every strap at each 0.54 um rail pitch, which is where its cells'
# current reaches the strap. This copy of the abstract describes the
# same metal as one shape for each rail pitch of each strap, and sign-off
# reads it. The flow keeps whole straps: the top's grid generator joins
# its M6 straps to a pin only within one shape, and with cut shapes it
# left out some 3,000 of the vias to the slices.
proc cut_supply_pins {in_file out_file pitch} {
  set channel [open $in_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set pin ""
  set supply 0
  set layer ""
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set supply 0 }
      USE { set supply [expr {$pin ne "" && [lindex $words 1] in {POWER GROUND}}] }
      LAYER { set layer [lindex $words 1] }
      END { if {$pin ne "" && [lindex $words 1] eq $pin} { set pin ""; set supply 0 } }
    }
    if {$supply && $layer eq "M5" && [lindex $words 0] eq "RECT"} {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      set count [expr {max(1, round(($y1 - $y0) / $pitch))}]
      for {set index 0} {$index < $count} {incr index} {
        set low [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set high [expr {$y0 + ($y1 - $y0) * ($index + 1) / $count}]
        lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $low $x1 $high]
      }
      incr cut
      continue
    }
    lappend result $line
  }
  if {$cut == 0} {
    error "views: no M5 supply pin shape in $in_file"
  }
  set channel [open $out_file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts [format "supply_cut     %d straps at %.2f um" $cut $pitch]
}

# Once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$name.lef
  open_pin_windows $::env(STAGE_DIR)/$name.lef
  add_overhang_blockage $::env(STAGE_DIR)/$name.lef {M3 M4}
  if {[info exists ::env(CUT_SUPPLY_PITCH)]} {
    cut_supply_pins $::env(STAGE_DIR)/$name.lef $::env(STAGE_DIR)/${name}_cut.lef $::env(CUT_SUPPLY_PITCH)
  }
}
