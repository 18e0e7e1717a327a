# ============================================================================
# pre_place.tcl    Nets kept out of placement buffering
# ============================================================================

# The buffering inside timing-driven global placement stops on the scan-mode
# net (RSZ-2008, wire step options empty) once peak list B stands upright.
# The net is held here and buffered by the repair after placement, since
# scan_stitch.tcl releases it.
set ::held_nets [get_nets -of_objects [get_pins {u_tap.scan_mode*/Q}]]
set_dont_touch $::held_nets
utl::info FLW 946 "pre_place: [llength $::held_nets] net held from placement buffering"

# ----------------------------------------------------------------------------
# Unit fences in the east column
# ----------------------------------------------------------------------------

# The column's units are fenced next to the macros that they read and
# write, in the order of the data flow. Cells outside synthesis's register
# names take the unit of the nearest register they feed. Each fence is
# sized for 65% local density from its unit's cell area.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_cfar_b|u_pairing|u_cordic|u_solver|u_output)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] $unit
    lappend queue $inst
  } elseif {[regexp {^u_[a-z0-9_]+\.} [$inst getName]]} {
    dict set unit_of [$inst getName] other
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $unit_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[[$source getMaster] isBlock] || [dict exists $unit_of [$source getName]]} continue
      dict set unit_of [$source getName] $unit
      lappend queue $source
    }
  }
}

set members [dict create]
set area    [dict create]
dict for {name unit} $unit_of {
  if {$unit eq "other"} continue
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict incr area $unit [expr {[$master getWidth] * [$master getHeight]}]
}

set row2    [[$block findInst u_mem_ch1a_odd.u_macro] getBBox]
set row3    [[$block findInst u_mem_ch0b_odd.u_macro] getBBox]
set row4    [[$block findInst u_mem_ch1b_odd.u_macro] getBBox]
set list_b  [[$block findInst u_mem_peaks_b.u_macro] getBBox]
set targets [[$block findInst u_mem_targets.u_macro] getBBox]
set halo    [expr {10 * $dbu}]
set density 0.65

set column_west [expr {[$row4 xMax] + 4 * $halo}]
set column_east [expr {[$list_b xMin] - $halo}]

# Box of a given width and height from a corner, on the row grid
proc ::fence_box {west south east north} {
  return [list [expr {int($west)}] [expr {int($south)}] [expr {int($east)}] [expr {int($north)}]]
}

proc ::fence_height {area width density} {
  return [expr {double($area) / $density / $width}]
}

proc ::fence_width {area height density} {
  return [expr {double($area) / $density / $height}]
}

set fences [dict create]

# Output unit under the target list, whose pins face it and the south pins
dict set fences u_output [::fence_box [$targets xMin] [$core yMin] [$core xMax] [expr {[$targets yMin] - $halo}]]

# Solver and CORDIC stacked above the target list
set width [expr {$column_east - $column_west}]
set solver_top [expr {[$targets yMax] + $halo + [::fence_height [dict get $area u_solver] $width $density]}]
dict set fences u_solver [::fence_box $column_west [expr {[$targets yMax] + $halo}] $column_east $solver_top]
set cordic_top [expr {$solver_top + [::fence_height [dict get $area u_cordic] $width $density]}]
dict set fences u_cordic [::fence_box $column_west $solver_top $column_east $cordic_top]

# CFAR B at band B's east end, facing peak list B
set band_south [expr {[$row4 yMax] + $halo}]
set band_north [expr {[$row3 yMin] - $halo}]
set cfar_west [expr {$column_east - [::fence_width [dict get $area u_cfar_b] [expr {$band_north - $band_south}] $density]}]
dict set fences u_cfar_b [::fence_box $cfar_west $band_south $column_east $band_north]

# Pairing beside rows 2 and 3, between the spectra and both lists
set pairing_east [expr {$column_west + [::fence_width [dict get $area u_pairing] [expr {[$row2 yMax] - [$row3 yMin]}] $density]}]
dict set fences u_pairing [::fence_box $column_west [$row3 yMin] $pairing_east [$row2 yMax]]

dict for {unit box} $fences {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block ${unit}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ${unit}_group]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  set fence_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  utl::info FLW 948 [format "pre_place: fence %s, %d cells, %.0f um2 in %.1f x %.1f um at %.1f %.1f (%.0f%%)" \
    $unit [llength [dict get $members $unit]] [expr {[dict get $area $unit] / double($dbu * $dbu)}] \
    [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {100.0 * [dict get $area $unit] / $fence_area}]]
}
