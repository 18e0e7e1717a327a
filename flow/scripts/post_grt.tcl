# ============================================================================
# post_grt.tcl    SRAM pin diodes and the routes they change
# ============================================================================

source [file join [file dirname [info script]] macro_diodes.tcl]

# repair_antennas is not run here. Its own incremental round stopped the
# stage on three gcells one track over (GRT-0232, runs 14 and 16), and
# the flow repairs antennas after detailed routing instead.

# After the flow's repairs, each SRAM input diode that a repair buffer
# split from its pin goes back onto the pin's net, and the gates behind
# SRAM outputs get their diodes, which placement could not yet know. The
# incremental round also sets the routes again: without it, a database
# written after the repairs read back without routes and detailed routing
# stopped on it.
set block [ord::get_db_block]

global_route -start_incremental
lassign [rsp_macro_diodes $block] diodes returned
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

utl::info FLW 974 "post_grt: $diodes antenna diodes at SRAM pins and SRAM loads, $returned put back on the nets of their SRAM inputs"
