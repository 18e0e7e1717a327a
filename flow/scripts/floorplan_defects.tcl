# ============================================================================
# floorplan_defects.tcl    Placed copy with known defects for the self-test
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# Row 2 east bank turned to R0 in its own outline
set inst [$block findInst u_mem_ch1a_odd.u_macro]
set box  [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation 0 0
$inst setLocation [expr {$x - [[$inst getBBox] xMin]}] [expr {$y - [[$inst getBBox] yMin]}]
$inst setPlacementStatus FIRM

write_db $::env(OUT)
