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
