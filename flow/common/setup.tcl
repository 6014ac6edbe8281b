# ----------------------------------------------------------------------
# setup.tcl    Kit views and libraries for every stage
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(NUM_CORES)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_VIEWS_DIR)/$block.lef
  }
}

# Timing views
# One corner by default (CORNER), or several in one session (CORNERS), as
# the repair steps after the tree need the slow and fast corners together.
# The SRAMs have a typical view only, which stands for every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {L SL} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${view_corner}_nldm_220123.lib
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${view_corner}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x32.lib

  # Hardened blocks
  if {[info exists ::env(BLOCKS)]} {
    foreach block $::env(BLOCKS) {
      read_liberty {*}$scope $::env(BLOCK_VIEWS_DIR)/${block}_${view_corner}.lib
    }
  }
}
# Cells kept out
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source $::env(FLOW_DIR)/common/extract.tcl
