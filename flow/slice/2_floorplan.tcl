# ----------------------------------------------------------------------
# 2_floorplan.tcl    Slice outline, macros, taps and pins
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cell and macro area of the netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro map dimensions
set search_master [[ord::get_db] findMaster fakeram7_128x64]
set handle_master [[ord::get_db] findMaster fakeram7_256x32]
set search_w [expr {double([$search_master getWidth]) / $dbu}]
set search_h [expr {double([$search_master getHeight]) / $dbu}]
set handle_w [expr {double([$handle_master getWidth]) / $dbu}]
set handle_h [expr {double([$handle_master getHeight]) / $dbu}]
set macro_span_x [expr {4 * $search_w + 2 * $handle_w}]

# Routing gaps between search macro rows
# M2 and M4 have no tracks over a macro, so without gaps every net between
# the two search channels climbs to the spine band and back. A gap holds no
# cells and carries those nets across the macro columns at mid-height.
set row_gap [expr {[info exists ::env(ROW_GAP)] ? $::env(ROW_GAP) : 0.0}]

# Gapped columns and row boundaries
# The nets between the search channels cross the two middle columns, so
# the gaps can be kept to those (middle); the outer search columns and the
# handle columns then stand solid and leave their height to the band.
# Boundary k lies between search macro rows k - 1 and k.
set gap_columns  [expr {[info exists ::env(GAP_COLUMNS)] ? $::env(GAP_COLUMNS) : "all"}]
set gap_rows     [expr {[info exists ::env(GAP_ROWS)] ? $::env(GAP_ROWS) : "1 2 3"}]
set gap_count    [llength $gap_rows]
set macro_span_y [expr {4 * $search_h + $gap_count * $row_gap}]

# Size at 62 % utilization, width 10 um above height
# Channels narrower than 14 um get no tap cells, and the spine band needs
# about 30 um, so the outline never shrinks below those.
set utilization   0.62
set min_channel   14.0
set min_band      [expr {[info exists ::env(MIN_BAND)] ? $::env(MIN_BAND) : 30.0}]
set site_w        0.054
set row_h         0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(-10.0 + sqrt(100.0 + 4.0 * $core_area)) / 2.0}]
set sized_height $height
set height [expr {max($height, $macro_span_y + $min_band)}]
set width  [expr {max($height + 10.0, $macro_span_x + 3 * $min_channel)}]
set rows   [expr {int(ceil($height / $row_h))}]
set sites  [expr {int(ceil($width / $site_w))}]
set height [expr {$rows * $row_h}]
set width  [expr {$sites * $site_w}]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "0 0 $width $height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline        %.3f x %.3f um" $width $height]
puts [format "cell_area      %.1f um2" $cell_area]
puts [format "macro_area     %.1f um2" $macro_area]
puts [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "sized_outline  %.3f x %.3f um at %.1f %%" [expr {$sized_height + 10.0}] $sized_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($sized_height + 10.0) * $sized_height)}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Column positions from west to east
# Each pair faces its channel: the west column is mirrored (MY) so that
# its pins, on the left edge in R0, turn east. Backs of neighbouring pairs
# abut, and the outer columns are flush with the core edge, so that no
# row under 14 um is left beside a macro.
# The handle channel holds far less logic than a search channel and may
# be set narrower (HANDLE_CHANNEL, um), which widens both search channels.
set channel [expr {($width - $macro_span_x) / 3.0}]
if {[info exists ::env(HANDLE_CHANNEL)] && $::env(HANDLE_CHANNEL) ne ""} {
  set channel [expr {($width - $macro_span_x - $::env(HANDLE_CHANNEL)) / 2.0}]
}
set channel [expr {floor($channel / $site_w) * $site_w}]
set column_x [list 0.0]
lappend column_x [expr {$search_w + $channel}]
lappend column_x [expr {2 * $search_w + $channel}]
lappend column_x [expr {3 * $search_w + 2 * $channel}]
lappend column_x [expr {4 * $search_w + 2 * $channel}]
lappend column_x [expr {$width - $handle_w}]
set column_orient {MY R0 MY R0 MY R0}

# Search macro j (entry column j) in macro column j / 4, row j % 4
proc snap_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set search_insts [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {get_full_name $inst}]]
set handle_insts [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] {get_full_name $inst}]]
if {[llength $search_insts] != 16 || [llength $handle_insts] != 4} {
  error "floorplan: expected 16 search and 4 handle macros, found [llength $search_insts] and [llength $handle_insts]"
}

# A search macro's entry column is 8 k + j for g_channel[k] and
# g_column[j] in its name, and a handle macro's index is the first in its
# name (g_macro[k]). Names without a full set of indices keep their
# sorted order.
proc macro_order {names} {
  set indices {}
  foreach name $names {
    if {[regexp {g_channel\[(\d+)\].*g_column\[(\d+)\]} $name -> channel column]} {
      lappend indices [expr {8 * $channel + $column}]
    } elseif {[regexp {\[(\d+)\]} $name -> index]} {
      lappend indices $index
    }
  }
  set expected {}
  for {set i 0} {$i < [llength $names]} {incr i} { lappend expected $i }
  if {[lsort -integer $indices] ne $expected} {
    puts "floorplan: macro names carry no column index, sorted order used"
    set indices $expected
  }
  return $indices
}

# The macros' M4 pins sit on the M4 track pitch (0.048 um) from their origin.
set m4_pitch 0.048

set macro_places {}
proc gapped {macro_column} {
  global gap_columns
  return [expr {$gap_columns eq "all" || ($gap_columns eq "middle" && $macro_column in {1 2})}]
}

foreach name $search_insts column [macro_order $search_insts] {
  set pair [expr {$column / 4}]
  set x [lindex $column_x $pair]
  set row [expr {$column % 4}]
  set gaps_below 0
  if {[gapped $pair]} {
    foreach boundary $gap_rows {
      if {$boundary <= $row} { incr gaps_below }
    }
  }
  set y [snap_track [expr {$row * $search_h + $gaps_below * $row_gap}] $m4_pitch]
  place_macro -macro_name $name -location "$x $y" \
    -orientation [lindex $column_orient $pair] -exact
  lappend macro_places [list $name $x $y [lindex $column_orient $pair]]
}
foreach name $handle_insts index [macro_order $handle_insts] {
  set pair [expr {4 + $index / 2}]
  set x [lindex $column_x $pair]
  if {$gap_columns eq "all"} {
    set y [snap_track [expr {($index % 2) * (2 * $search_h + 2 * $row_gap)}] $m4_pitch]
  } else {
    set y [snap_track [expr {($index % 2) * $handle_h}] $m4_pitch]
  }
  place_macro -macro_name $name -location "$x $y" \
    -orientation [lindex $column_orient $pair] -exact
  lappend macro_places [list $name $x $y [lindex $column_orient $pair]]
}
foreach place $macro_places {
  puts [format "macro          %-40s %9.3f %9.3f %s" {*}$place]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Channels
# Rows stop 1.08 um short of a macro's pin edge (tapcell halo), and the
# channel mouths (5 um) stay clear for the wires that leave through the
# opening into the spine band. The channels carry no partial blockage: the
# legalizer treats one as a full blockage, and with a 60 % limit it moved
# every cell out of the channels into the band (16.3 um on average, up to
# 101.6 um).
set halo    1.08
set end_cap 0.324
set mouth   5.0
foreach pair {0 2 4} {
  if {$pair == 4} {
    set column_top [expr {$gap_columns eq "all" ? 2 * $search_h + 2 * $row_gap + $handle_h : 2 * $handle_h}]
  } else {
    set column_top $macro_span_y
  }
  set channel_top [expr {$column_top - $mouth}]
  set x0 [expr {[lindex $column_x $pair] + ($pair == 4 ? $handle_w : $search_w) + $halo + $end_cap}]
  set x1 [expr {[lindex $column_x [expr {$pair + 1}]] - $halo - $end_cap}]
  create_blockage -region "$x0 $channel_top $x1 $column_top" -soft
}

# Routing gaps
# A hard blockage over each gap between two search macros of one column,
# so that the gap keeps its tracks for wires. The space between the two
# handle macros of a column is left to cells and keeps its taps. With
# 2.16 um gaps its rows run on into the handle channel, and removing their
# taps left 317 cells there without a tap on their well.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gap_boxes {}
foreach lower $macro_boxes {
  lassign $lower lx0 ly0 lx1 ly1
  foreach upper $macro_boxes {
    lassign $upper ux0 uy0 ux1 uy1
    if {$ux0 == $lx0 && $uy0 > $ly1 && $uy0 - $ly1 < $search_h * $dbu && $ly1 - $ly0 == round($search_h * $dbu)} {
      create_blockage -region [list [expr {double($lx0) / $dbu}] [expr {double($ly1) / $dbu}] \
        [expr {double($lx1) / $dbu}] [expr {double($uy0) / $dbu}]]
      lappend gap_boxes [list $lx0 $ly1 $lx1 $uy0]
    }
  }
}
puts [format "routing_gaps   %d of %.2f um" [llength $gap_boxes] $row_gap]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Every cell within 30 um of a tap: 25 um steps as in the kit
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y 0.54

# The rows through a routing gap keep their supply rails but no cells.
set gap_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} { continue }
  set box [$inst getBBox]
  foreach gap $gap_boxes {
    lassign $gap gx0 gy0 gx1 gy1
    if {[$box xMax] > $gx0 && [$box xMin] < $gx1 && [$box yMax] > $gy0 && [$box yMin] < $gy1} {
      odb::dbInst_destroy $inst
      incr gap_taps
      break
    }
  }
}
puts [format "gap_taps       %d removed" $gap_taps]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# All pins on the spine edge, which is the top edge here
set_routing_layers -signal M2-M5 -clock M2-M5

# Pin groups above the logic they feed
# The key feeds the compares of both search channels and stands over the
# line where the search pairs meet. The insert word goes to the insert
# queue east of them, and the handle, stamp and winner pins to the handle
# channel. Left free, the insert word spread over the search pairs in one
# run and dragged the insert queue with it.
set key_x     [lindex $column_x 2]
set handle_x  [lindex $column_x 4]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$key_x - 12.0}] [expr {$key_x + 12.0}]] \
  -pin_names [get_ports {srch_key[*]}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$handle_x - 18.0}] [expr {$handle_x + 4.0}]] \
  -pin_names [get_ports {ins_entry[*]}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$handle_x + 4.0}] [expr {$width - 2.0}]] \
  -pin_names [get_ports {ins_handle[*] ins_stamp[*] win_stamp[*] win_handle[*] win_hit win_valid cons_stamp[*]}]

# Strap columns
# An M5 pin on or beside an M5 supply strap of the power grid step would
# short to it. Pins keep the wide-metal spacing (72 nm) plus half a pin
# width from every strap pair. The strap pitch, offset, width and spacing
# must match 3_pdn.tcl.
set strap_pitch   5.4
set strap_offset  0.3
set strap_width   0.12
set strap_spacing 0.072
set strap_margin  0.084
set strap_excludes {}
for {set x $strap_offset} {$x - $strap_width / 2 < $width} {set x [expr {$x + $strap_pitch}]} {
  set low  [expr {max(0.0, $x - $strap_width / 2 - $strap_margin)}]
  set high [expr {min($width, $x + 1.5 * $strap_width + $strap_spacing + $strap_margin)}]
  lappend strap_excludes -exclude [format "top:%.3f-%.3f" $low $high]
}

place_pins -hor_layers M4 -ver_layers {M3 M5} \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$strap_excludes \
  -corner_avoidance 2 -min_distance 0.144

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------
# Exchange register region
# ----------------------------------------------------------------------

# The registers between the two search channels are held in the spine
# band over the line where the search pairs meet, so that each entry
# crosses in the band. Left free, they sat beside one channel's row
# buffers and the other half of the wire still ran across the macros.
# The swap makes every flop anew, so the region comes after it.
set exchange_w 16.0
set exchange_h 10.8
set exchange_x0 [expr {$key_x - $exchange_w / 2}]
set exchange_y0 [expr {$macro_span_y + 1.08}]
set exchange_region [odb::dbRegion_create $block exchange]
odb::dbBox_create $exchange_region [expr {round($exchange_x0 * $dbu)}] [expr {round($exchange_y0 * $dbu)}] \
  [expr {round(($exchange_x0 + $exchange_w) * $dbu)}] [expr {round(($exchange_y0 + $exchange_h) * $dbu)}]
set exchange_group [odb::dbGroup_create $exchange_region exchange]
set exchange_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_row_store.u_exchange/*} [$inst getName]]} {
    $exchange_group addInst $inst
    incr exchange_cells
  }
}
if {$exchange_cells == 0} {
  error "floorplan: no exchange register cells found for the region"
}
puts [format "exchange       %d cells in %.2f %.2f %.2f %.2f" $exchange_cells \
  $exchange_x0 $exchange_y0 [expr {$exchange_x0 + $exchange_w}] [expr {$exchange_y0 + $exchange_h}]]

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
