# ----------------------------------------------------------------------
# eco_route.tcl    Changed nets routed with every other net held
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/common/setup.tcl
read_def $::env(PATCHED_DEF)

set dir   $::env(STAGE_DIR)
set block [ord::get_db_block]
set top_layer $::env(TOP_LAYER)

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# The detailed router rips up and reroutes neighbours of the nets that it
# routes, however their wires are marked. Every net but the changed ones
# is therefore made special here, with its wires as special wires, which
# the router leaves alone. Only the changed nets' routing is taken from
# this session into the layout (scripts/splice_def.py).
set changed [dict create]
set file [open $::env(CHANGED_NETS)]
while {[gets $file net_name] >= 0} {
  dict set changed $net_name 1
}
close $file

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco_held       %d nets" $held]

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route
detailed_route -output_drc $dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

write_def $::env(ROUTED_DEF)
