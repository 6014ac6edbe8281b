# ----------------------------------------------------------------------
# 5_cts.tcl    Top clock trees, east branch, repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/masters.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_opt_config -limit_sizing_leakage 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# East registers
# ----------------------------------------------------------------------

# Port registers of the posting, result and unexpected links, and the
# outcome retiming stage behind them
set east_inputs  [get_ports {post_valid post_data[*] res_ready unx_ready}]
set east_outputs [get_ports {post_ready res_valid res_data[*] unx_valid unx_data[*]}]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set east_names {}
foreach inst [concat \
    [get_fanout -from $east_inputs -endpoints_only -only_cells] \
    [get_fanin -to $east_outputs -startpoints_only -only_cells] \
    [get_cells -hierarchical u_outcome_retime.*]] {
  set inst_name [get_full_name $inst]
  if {[dict exists $registers $inst_name]} {
    lappend east_names $inst_name
  }
}
set east_names [lsort -unique $east_names]

# Clock pins of the branch: a register's own, or its clock gate's where
# the register is gated. Every gate here clocks east registers only.
set east_pins {}
set east_insts [dict create]
foreach inst_name $east_names {
  set east_inst [$block findInst $inst_name]
  dict set east_insts [$east_inst getName] 1
  set clock_pin [$east_inst findITerm CLK]
  set driver NULL
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    dict set east_pins [$driver getName] [$driver findITerm CLK]
  } else {
    dict set east_pins $inst_name $clock_pin
  }
}
puts [format "east_branch    %d registers, %d clock pins" [llength $east_names] [dict size $east_pins]]

# Off the clock net while the trunk is built, so that the tree builder
# neither balances them with the trunk nor builds through them
set east_branch [expr {[info exists ::env(EAST_BRANCH)] ? $::env(EAST_BRANCH) : 0}]
if {$east_branch} {
  set clock_net [[$block findBTerm core_clk] getNet]
  dict for {name iterm} $east_pins {
    if {[$iterm getNet] ne $clock_net} {
      error "cts: east clock pin $name/CLK is not on the core_clk net"
    }
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The slice clock pins are sinks with the insertion delay of the slice
# views, so the trunk reaches them early by that much.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  -apply_ndr none
detailed_placement
check_placement

# ----------------------------------------------------------------------
# East branch
# ----------------------------------------------------------------------

# Sinks in clusters by place, a few rounds of k-means
proc clusters {iterms size} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set count [expr {int(ceil(double([llength $points]) / $size))}]
  set sorted [lsort -real -index 2 $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} { continue }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lset centers $k [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} { continue }
    lappend result [list [lindex $centers $k] [lmap point $group { lindex $point 0 }]]
  }
  return $result
}

# One buffer on a new net, placed at x y (database units)
set ::branch_cells {}
set ::branch_nets {}
proc branch_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::branch_cells $name
  lappend ::branch_nets [$net getName]
  return $net
}

if {$east_branch} {
  # Root buffer next to the clock pin, on the port's net ahead of the trunk
  set clock_net [[$block findBTerm core_clk] getNet]
  set clock_box [[$block findBTerm core_clk] getBBox]
  set root_net [branch_buffer BUFx16f_ASAP7_75t_L east_clock_root $clock_net \
    [expr {[$clock_box xMin] - 2.0 * $dbu}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]]

  # Gates and ungated registers hang on the root. Each gate drives leaf
  # buffers of about 16 registers. A leaf level under the root as well
  # cost 50 ps at SS for the ungated registers.
  set leaf_size 16
  set direct {}
  set gated [dict create]
  dict for {name iterm} $east_pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect $root_net
      set gated_net [[$inst findITerm GCLK] getNet]
      foreach load [$gated_net getITerms] {
        if {![$load isInputSignal]} { continue }
        if {![dict exists $east_insts [[$load getInst] getName]]} {
          error "cts: gate $name also clocks [[$load getInst] getName], which is not on the branch"
        }
        dict lappend gated [$gated_net getName] $load
      }
      lappend ::branch_nets [$gated_net getName]
    } else {
      lappend direct $iterm
    }
  }
  foreach iterm $direct {
    $iterm connect $root_net
  }
  set leaf 0
  dict for {net_name iterms} $gated {
    set gated_net [$block findNet $net_name]
    foreach cluster [clusters $iterms $leaf_size] {
      lassign $cluster center members
      set net [branch_buffer BUFx8_ASAP7_75t_L east_clock_leaf_$leaf $gated_net {*}$center]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr leaf
    }
  }
  puts [format "east_branch    root and %d leaf buffers" $leaf]

  # Legalized, then held: repair must not size, move or buffer the branch.
  detailed_placement
  check_placement
  foreach name $::branch_cells {
    set_dont_touch [get_cells $name]
  }
  foreach name $::branch_nets {
    set_dont_touch [get_nets $name]
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_clock_latency > $::env(STAGE_DIR)/clock_latency_tree.rpt
stage_report cts_tree
corner_report cts_tree

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 5

# Hold margin of 3 ps. At 10 ps the repair padded some 2,300 more short
# paths at FF than at 0, most of them FIFO writes.
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_clock_latency > $::env(STAGE_DIR)/clock_latency.rpt
stage_report cts
master_report cts
corner_report cts

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
