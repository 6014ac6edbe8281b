# ----------------------------------------------------------------------
# finish.tcl    Fill, extraction and routed timing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set dir  $::env(STAGE_DIR)
set name $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Supply vias at the SRAM pin edges
# ----------------------------------------------------------------------

# The SRAMs' M4 supply bars end 24 nm inside their signal pin column. A
# strap that crosses the pin edge gets M4-M5 vias whose M4 landing stands
# 28 nm from the signal pins and their wires, under the 40 nm M4 spacing
# of the rule deck. Those vias are taken out once routing is done, so
# that placement and routing stay as they were; every bar stays joined
# by the other straps that cross the macro.
set block [ord::get_db_block]
set edge_keepout [expr {round(0.100 * [$block getDbUnitsPerMicron])}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set edge_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend pin_edges [list $edge_x [$box yMin] [$box yMax]]
}
set edge_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      foreach edge $pin_edges {
        lassign $edge edge_x y_min y_max
        if {[$box yMin] >= $y_min && [$box yMax] <= $y_max
            && [$box xMax] > $edge_x - $edge_keepout && [$box xMin] < $edge_x + $edge_keepout} {
          odb::dbSBox_destroy $box
          incr edge_vias
          break
        }
      }
    }
  }
}
puts [format "edge_vias      %d supply vias removed at SRAM pin edges" $edge_vias]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only: decap cells beside routed wires can break
# spacing, and every row is filled for the deck.
# SLVT fillers too: with LVT ones alone the placer stops at the first gap
# beside an SLVT cell (DPL-0050, no fillers for SLVTN).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database it keeps.
write_db $dir/$name.odb
write_def $dir/$name.def
write_verilog $dir/$name.v

# ----------------------------------------------------------------------
# Extraction and routed timing
# ----------------------------------------------------------------------

extract_layout $dir/$name.spef

report_clock_skew > $dir/clock_skew.rpt
report_clock_latency > $dir/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/final_limits.rpt
stage_report final
corner_report final
