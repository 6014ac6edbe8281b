# ----------------------------------------------------------------------
# clock.tcl    Macro clock pins off and onto the tree
# ----------------------------------------------------------------------

# Clock pins of the SRAMs, taken off their nets before the tree is built.
# The tree builder would put them on a macro tree of their own, clocked
# well before the registers that they talk to.
proc detach_macro_clocks {pattern pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts [format "macro_clocks   %d pins taken off the clock nets" [llength $detached]]
  return $detached
}

# Nets of a built tree that drive register clock pins directly, through
# buffers or an even number of inverters from the root net
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list [list $root_net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each detached pin gets a buffer of its own beside it, driven from the
# net above the nearest leaf buffer, so that it is clocked at the same
# level of the tree as the registers beside it. Hung straight onto a leaf
# net, several SRAMs slowed that leaf by some 500 ps.
proc attach_macro_clocks {detached {levels_up 1}} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach item $detached {
    dict set roots [lindex $item 1] 1
  }
  set count 0
  foreach root [dict keys $roots] {
    set leaves [leaf_nets [$block findNet $root]]
    if {[llength $leaves] == 0} {
      error "attach_macro_clocks: no leaf net under $root"
    }
    foreach item $detached {
      lassign $item iterm net_name
      if {$net_name ne $root} { continue }
      lassign [box_center [$iterm getBBox]] x y
      set best NULL
      set best_distance 1e30
      foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
          if {![$driver isOutputSignal]} { continue }
          lassign [box_center [[$driver getInst] getBBox]] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
          }
        }
      }
      set parent [[$best findITerm A] getNet]
      for {set level 1} {$level < $levels_up} {incr level} {
        set above NULL
        foreach driver [$parent getITerms] {
          if {[$driver isOutputSignal]} { set above [[$driver getInst] findITerm A] }
        }
        if {$above eq "NULL"} { break }
        set parent [$above getNet]
      }
      set master [$best getMaster]
      if {[info exists ::env(SRAM_CLOCK_BUFFER)] && $::env(SRAM_CLOCK_BUFFER) ne ""} {
        set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
      }
      set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
      set net [odb::dbNet_create $block macro_clock_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts [format "macro_clocks   %d pins hung on buffers of their own" $count]
}
