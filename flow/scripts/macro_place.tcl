# ============================================================================
# macro_place.tcl    Buffer rows, list column and window macro
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# Place one macro with the lower-left corner of its outline at x, y (um),
# on the 5 nm manufacturing grid
proc place_memory {block dbu name orient x y} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "macro_place: instance $name not found"
  }
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x_dbu [expr {5 * round($x * $dbu / 5.0)}]
  set y_dbu [expr {5 * round($y * $dbu / 5.0)}]
  $inst setLocation [expr {$x_dbu - [$box xMin]}] [expr {$y_dbu - [$box yMin]}]
  $inst setPlacementStatus FIRM
  return $inst
}

# ----------------------------------------------------------------------------
# Sizes (um)
# ----------------------------------------------------------------------------

set bank_width    702.83
set bank_height   136.97
set list_width    784.48
set list_height    64.36
set window_width  236.8
set window_height 118.78

set bank_gap     20.0
set row_gap      10.0
set band_height 290.0
set halo         10.0

# ----------------------------------------------------------------------------
# Buffer rows, north to south
# ----------------------------------------------------------------------------

set west_x [expr {$core_west}]
set east_x [expr {$core_west + $bank_width + $bank_gap}]

set row1_y [expr {$core_north - $bank_height}]
set row2_y [expr {$row1_y - $band_height - $bank_height}]
set row3_y [expr {$row2_y - $row_gap - $bank_height}]
set row4_y [expr {$row3_y - $band_height - $bank_height}]

place_memory $block $dbu u_mem_ch0a_even.u_macro R0 $west_x $row1_y
place_memory $block $dbu u_mem_ch0a_odd.u_macro  R0 $east_x $row1_y
place_memory $block $dbu u_mem_ch1a_even.u_macro MX $west_x $row2_y
place_memory $block $dbu u_mem_ch1a_odd.u_macro  MX $east_x $row2_y
place_memory $block $dbu u_mem_ch0b_even.u_macro R0 $west_x $row3_y
place_memory $block $dbu u_mem_ch0b_odd.u_macro  R0 $east_x $row3_y
place_memory $block $dbu u_mem_ch1b_even.u_macro MX $west_x $row4_y
place_memory $block $dbu u_mem_ch1b_odd.u_macro  MX $east_x $row4_y

# ----------------------------------------------------------------------------
# East column and south strip
# ----------------------------------------------------------------------------

# The list macro is 0.14 um wider than the 50 um opening allows, so the
# opening between row 1 and peak list A is 49.86 um.
set list_x [expr {$core_east - $list_width}]

place_memory $block $dbu u_mem_peaks_a.u_macro R0 $list_x [expr {$core_north - $list_height}]
# The target list's pins face north, toward the solver that writes it.
# Facing south, every write net ran round the list's west end, up to
# 0.25 pF on a solver adder net (run 14). The output unit reads it from
# the same side, and only its port nets go round.
set targets [place_memory $block $dbu u_mem_targets.u_macro MX $list_x [expr {$core_south + 100.0}]]

# Peak list B stands upright against the east edge, pins facing west, above
# the target list and up past band B. Lying across the column, it split
# band B's east end and the column's traffic in two (run 12). Between the
# two keep-outs lie two full cell rows, so that the target list inputs
# under peak list B have their antenna diodes beside them.
set site_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set targets_top [expr {double([[$targets getBBox] yMax]) / $dbu}]
set strip_y [expr {$core_south + ceil(($targets_top + $halo - $core_south) / $site_height - 1e-6) * $site_height}]
set list_b_x [expr {$core_east - $list_height}]
set list_b_y [expr {ceil(($strip_y + 2 * $site_height + $halo) * 200.0 - 1e-6) / 200.0}]
place_memory $block $dbu u_mem_peaks_b.u_macro R270 $list_b_x $list_b_y

set window_x [expr {$east_x + $bank_width - $window_width}]
set window_y [expr {$row4_y - 2 * $halo - $window_height}]
place_memory $block $dbu u_mem_window.u_macro R0 $window_x $window_y

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard placement blockage of 10 um around every macro, clipped to the
# core. It fills the 20 um bank gaps and the 10 um gap under row 2, so no
# cell lands in a channel that carries no planned bus.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}
