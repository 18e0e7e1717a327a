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

# Unplaced buffers worth 6 points of utilization
set master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set each   [expr {double([$master getWidth]) * [$master getHeight]}]
set count  [expr {int(ceil(0.06 * [$core dx] * [$core dy] / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master defect_area_$index
}

write_db $::env(OUT)
