# ----------------------------------------------------------------------
# 4_place.tcl    Slice placement, scan stitching, repair
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires on M5, as the tree will be built
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M2-M5
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

# Vt mix
# Unbounded sizing swaps most cells to SLVT (35 % of cells on the first
# run). A leakage bound of three times the present cell's keeps most
# swaps within a Vt and lands near 15 %.
set_opt_config -limit_sizing_leakage 3

# Global placement
set routability {}
if {$::env(ROUTABILITY)} {
  set routability -routability_driven
}
set seed {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed [list -random_seed $::env(PLACE_SEED)]
}
global_placement -timing_driven {*}$routability {*}$seed -density $::env(PLACE_DENSITY)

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
opening_report place

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
