# ============================================================================
# route_capacity.tcl    Global-route capacity by layer and bank gap
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Metal2 carries the cell pins and is kept lightly loaded, because a
# crowded Metal2 slows detailed routing more than anything else. Metal4
# and Metal5 are nearly free, and the nets that cross the list macros and
# the ends of rows 2 and 3 need all their tracks.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# ----------------------------------------------------------------------------
# Bank gaps
# ----------------------------------------------------------------------------

# The 20 um gap between the banks of a row carries no planned bus. Its
# vertical tracks are halved, so that only local nets cross it.
set gap_block [ord::get_db_block]
set gap_dbu   [$gap_block getDefUnits]

foreach {west east} {
  u_mem_ch0a_even.u_macro u_mem_ch0a_odd.u_macro
  u_mem_ch1a_even.u_macro u_mem_ch1a_odd.u_macro
  u_mem_ch0b_even.u_macro u_mem_ch0b_odd.u_macro
  u_mem_ch1b_even.u_macro u_mem_ch1b_odd.u_macro
} {
  set west_box [[$gap_block findInst $west] getBBox]
  set east_box [[$gap_block findInst $east] getBBox]
  set gap [lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] {
    expr {double($value) / $gap_dbu}
  }]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $gap -layer $layer -adjustment 0.5
  }
}
