# ----------------------------------------------------------------------
# 5_cts.tcl    Slice clock tree, timing repair at both corners
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M2-M5
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_opt_config -limit_sizing_leakage 3

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

set sram_clocks [detach_macro_clocks fakeram7_* clk]

# LVT buffers only: SLVT would save some 40 ps of insertion but leak
# several times more on the most active nets, and inverters would make
# the SRAM pins' leaf nets harder to find by polarity. The skew bound
# stays under the 5 % of the period that sign-off allows at port
# registers.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  -apply_ndr none

attach_macro_clocks $sram_clocks $::env(SRAM_CLOCK_LEVELS)
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only
# now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_clock_latency > $::env(STAGE_DIR)/clock_latency.rpt
stage_report cts_tree
corner_report cts_tree

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $::env(STAGE_DIR)/clock_skew.rpt
report_clock_latency > $::env(STAGE_DIR)/clock_latency.rpt
stage_report cts
corner_report cts

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
write_sdc $::env(STAGE_DIR)/$::env(DESIGN_NAME).sdc
