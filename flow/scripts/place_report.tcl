# ============================================================================
# place_report.tcl    Timing, utilization and channel load after placement
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   $::env(OUT)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Utilization and timing, slow corner
# ----------------------------------------------------------------------------

set timing $out/place_timing.rpt
tee -file $timing {report_design_area}

set handle [open $timing a]
puts $handle "\nWorst slack by capture clock (ns)"
foreach clock {clk pclk tck} {

  # One path comes back for each group. A path end is freed by the next
  # search, so the slacks are read at once.
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1]
  set setup [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  set paths [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1]
  set hold  [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $handle [format "%-6s setup %8.3f   hold %8.3f" $clock $setup $hold]
}
close $handle

tee -file $timing -append {report_tns}
tee -file $timing -append {report_wns}
tee -file $timing -append {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $timing -append {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $timing -append {report_checks -path_delay min -group_path_count 10 -format end}

# ----------------------------------------------------------------------------
# Channel load
# ----------------------------------------------------------------------------

# Macro rows as pairs of banks, west bank first
set rows {
  1 u_mem_ch0a_even.u_macro u_mem_ch0a_odd.u_macro
  2 u_mem_ch1a_even.u_macro u_mem_ch1a_odd.u_macro
  3 u_mem_ch0b_even.u_macro u_mem_ch0b_odd.u_macro
  4 u_mem_ch1b_even.u_macro u_mem_ch1b_odd.u_macro
}
set lists {u_mem_peaks_a.u_macro u_mem_peaks_b.u_macro u_mem_targets.u_macro}

# Pin spans of every signal net
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}

# Global route with the routing stage's capacities and few rip-up rounds,
# for the load of the gaps
source [file dirname [info script]]/route_capacity.tcl
global_route -verbose -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out/place_congestion.rpt

set overflow {}
if {[file exists $out/place_congestion.rpt]} {
  set handle [open $out/place_congestion.rpt]
  set text [read $handle]
  close $handle
  foreach {match amount x1 y1 x2 y2} [regexp -all -inline \
      {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend overflow [list $amount [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
  }
}

# Overflow inside a box (dbu), grown by a margin
proc overflow_in {overflow box margin} {
  lassign $box x1 y1 x2 y2
  set sum 0
  foreach marker $overflow {
    lassign $marker amount x y
    if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
      incr sum $amount
    }
  }
  return $sum
}

# Nets with a route guide on a vertical layer inside a box
proc nets_through {block box} {
  lassign $box x1 y1 x2 y2
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal4}} continue
      set rect [$guide getBox]
      if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
        incr count
        break
      }
    }
  }
  return $count
}

set channels $out/place_channels.rpt
set handle [open $channels w]
set margin [expr {20 * $dbu}]

puts $handle "Nets across each buffer row and its bank gap, and global-route overflow"
puts $handle [format "%-4s %14s %14s %14s" row "nets across" "nets in gap" "gap overflow"]
foreach {row west east} $rows {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set row_x1 [$west_box xMin]
  set row_x2 [$east_box xMax]
  set row_y1 [$west_box yMin]
  set row_y2 [$west_box yMax]
  set across 0
  foreach span $spans {
    lassign $span x1 y1 x2 y2
    if {$y1 < $row_y1 && $y2 > $row_y2 && $x2 > $row_x1 && $x1 < $row_x2} {
      incr across
    }
  }
  set gap [list [$west_box xMax] $row_y1 [$east_box xMin] $row_y2]
  puts $handle [format "%-4s %14d %14d %14d" $row $across [nets_through $block $gap] [overflow_in $overflow $gap 0]]
}

puts $handle "\nNets across each list macro and global-route overflow within 20 um of it"
puts $handle [format "%-24s %14s %14s" macro "nets across" "overflow"]
foreach name $lists {
  set box [[$block findInst $name] getBBox]
  set across 0
  foreach span $spans {
    lassign $span x1 y1 x2 y2
    if {$y1 < [$box yMin] && $y2 > [$box yMax] && $x2 > [$box xMin] && $x1 < [$box xMax]} {
      incr across
    }
  }
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $handle [format "%-24s %14d %14d" $name $across [overflow_in $overflow $area $margin]]
}
set total 0
foreach marker $overflow {
  incr total [lindex $marker 0]
}
puts $handle [format "\n%-24s %8d" "total overflow" $total]
close $handle

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 2 $out/placed.png
