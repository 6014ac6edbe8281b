# ----------------------------------------------------------------------
# 4_place.tcl    Top placement, scan stitching, repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/masters.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires on M5, as the trees will be built
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# Vt mix
# Unbounded sizing swaps most cells to SLVT (35 % of cells on the first
# run of the slice). A leakage bound of three times the present cell's keeps most
# swaps within a Vt and lands near 15 %.
set_opt_config -limit_sizing_leakage 3

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains by location
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers
# Every port meets a buffer of its own, after the stitch has tied the scan
# ports to their chains.
buffer_ports -inputs -outputs

# Repair and legalize
# scan_en is held by case analysis, so it is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
stage_report place_design

repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
stage_report place
master_report place

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
