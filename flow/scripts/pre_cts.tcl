# ============================================================================
# pre_cts.tcl    Macro clock pins held back from the tree
# ============================================================================

# The tree builder would balance the macro clock pins with the registers.
# They are taken off their net here and hung on the built tree about
# 0.7 ns early by post_cts.tcl, in the same session.
set ::macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *CLK $pin] || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

utl::info FLW 941 "pre_cts: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Tie cells at their macro pins
# ----------------------------------------------------------------------------

# The placer put the tie cells of peak list B's unused inputs at the
# upright macro's south end, 360 to 500 um from their pins (1.2 ns slew at
# slow, run 16). A tie cell whose only load is a macro pin is placed just
# outside the macro's face at that pin, where it is over 30 um away.
set tie_block [ord::get_db_block]
set tie_gap   [expr {2 * [$tie_block getDefUnits]}]
set tie_reach [expr {30 * [$tie_block getDefUnits]}]
set tie_count 0
foreach inst [$tie_block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads $other
      }
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue

  set load  [lindex $loads 0]
  set box   [[$load getInst] getBBox]
  lassign [$load getAvgXY] found x y
  lassign [$inst getLocation] tie_x tie_y
  if {!$found || abs($tie_x - $x) + abs($tie_y - $y) < $tie_reach} continue
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set faces [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $tie_gap - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $tie_gap}]          [expr {$y - $height / 2}]] \
    [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $tie_gap - $height}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $tie_gap}]]]
  lassign [lindex [lsort -integer -index 0 $faces] 0] distance place_x place_y
  $inst setLocation $place_x $place_y
  incr tie_count
}
if {$tie_count} {
  detailed_placement
}
utl::info FLW 954 "pre_cts: $tie_count tie cells placed at their macro pins"

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# The tree builder sees no macro rows, and its own top put one net across
# rows 2 and 3 (1.4 ns clock slew, run 12). The trunk is placed here
# instead: from the clk pin east along the south strip and up the opening
# east of the buffer rows to a hub at band B, then one branch to each tap.
# A tap sits at the middle of the sinks of one zone (each band and the
# south strip, west and east of the rows, and the column beside rows 2 and
# 3). The builder then grows a leaf tree under each tap only.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Hook scripts run inside a procedure, so the zone bounds are global
set ::clock_row2 [[$block findInst u_mem_ch1a_odd.u_macro] getBBox]
set ::clock_row3 [[$block findInst u_mem_ch0b_odd.u_macro] getBBox]
set ::clock_row4 [[$block findInst u_mem_ch1b_odd.u_macro] getBBox]
set rows_east [$::clock_row4 xMax]
set ::clock_rows_east $rows_east
set ::clock_targets [[$block findInst u_mem_targets.u_macro] getBBox]

set column_x     [expr {$rows_east + 30 * $dbu}]
set hub_y        [expr {([$::clock_row4 yMax] + [$::clock_row3 yMin]) / 2}]
set stage_length [expr {250 * $dbu}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]

# The corner zone takes every sink east of the rows up to the top of the
# target list. With only the sinks under the list in it, the south-east
# zone spanned the list, and the tree builder put that zone's root and
# upper stages under it (clk skew 0.94 ns, run 17).
proc ::clock_zone {x y} {
  set side [expr {$x < $::clock_rows_east ? "west" : "east"}]
  if {$x >= $::clock_rows_east && $y < [$::clock_targets yMax]} {
    return south_corner
  } elseif {$y < ([$::clock_row4 yMin] + [$::clock_row4 yMax]) / 2} {
    return south_$side
  } elseif {$y < [$::clock_row3 yMin]} {
    return band_b_$side
  } elseif {$y <= [$::clock_row2 yMax]} {
    return column_middle
  }
  return band_a_$side
}

# Clock gates, one copy per zone
# A gate whose registers lie in two zones would get one tree across a macro
# row (butterfly A's gate had leaves in band B, run 14 trial). Each zone
# that holds any of its registers gets a copy of the gate, with the same
# enable and test enable, beside those registers. With copies only for a
# cluster of 8, MBIST's gate kept one fail flag above buffer row 4, and
# its tree crossed the row, which the router detoured by 1.5 mm (1.8 ns,
# run 26).
set gated_nets {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_zone [dict create]
  foreach sink [$output getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    dict lappend by_zone [::clock_zone $x $y] $sink
  }

  # The largest group stays on the gate
  set sizes {}
  dict for {zone sinks} $by_zone {
    lappend sizes [list [llength $sinks] $zone]
  }
  set zones [lmap entry [lsort -integer -decreasing -index 0 $sizes] {lindex $entry 1}]
  set copies [list [list $gate $output [dict get $by_zone [lindex $zones 0]]]]
  foreach zone [lrange $zones 1 end] {
    set sinks [dict get $by_zone $zone]
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$zone]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block [$output getName]_$zone]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setPlacementStatus PLACED
    lappend copies [list $copy $copy_net $sinks]
    utl::info FLW 949 "pre_cts: copy of [$gate getName] for [llength $sinks] registers in $zone"
  }

  # Each copy beside its registers
  foreach entry $copies {
    lassign $entry inst net sinks
    lappend gated_nets [$net getName]
    set xs {}
    set ys {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# Sinks by zone
set clk_net [[$block findBTerm clk] getNet]
set zone_sinks [dict create]
foreach sink [$clk_net getITerms] {
  lassign [[$sink getInst] getLocation] x y
  dict lappend zone_sinks [::clock_zone $x $y] $sink
}

# Buffers along a path of corner points, the last one at its end
proc ::place_stages {block master points count prefix} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set buffers {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set goal [expr {$length * $stage / $count}]
    set walked 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $piece >= $goal} {
        set fraction [expr {$piece ? double($goal - $walked) / $piece : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      incr walked $piece
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  return $buffers
}

proc ::path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Chain buffers from a driving net, returning the last output net
proc ::chain {block buffers input prefix} {
  set net $input
  foreach buffer $buffers {
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_[llength [$block getNets]]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  return $net
}

# Root path and hub
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$core yMin] + 40 * $dbu}]
set root_path [list [list $pin_x $pin_y] [list $column_x $pin_y] [list $column_x $hub_y]]
set root_count [expr {max(1, int(ceil(double([::path_length $root_path]) / $stage_length)))}]

# Branches, each with the same number of stages
set branches [dict create]
set branch_count 1
dict for {zone sinks} $zone_sinks {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set path [list [list $column_x $hub_y] [list $column_x $tap_y] [list $tap_x $tap_y]]
  dict set branches $zone $path
  set branch_count [expr {max($branch_count, int(ceil(double([::path_length $path]) / $stage_length)))}]
}

# Sinks move from clk to their taps
dict for {zone sinks} $zone_sinks {
  foreach sink $sinks {
    $sink disconnect
  }
}

set root_buffers [::place_stages $block $trunk_master $root_path $root_count clk_trunk_root]
set hub_net [::chain $block $root_buffers $clk_net clk_trunk_net]

set ::clock_branch_stages $branch_count
set ::clock_root_stages   $root_count
set ::clock_zones [dict keys $branches]
set tap_nets {}
dict for {zone path} $branches {
  set buffers [::place_stages $block $trunk_master $path $branch_count clk_trunk_$zone]
  set tap_net [::chain $block $buffers $hub_net clk_trunk_net]
  foreach sink [dict get $zone_sinks $zone] {
    $sink connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  utl::info FLW 944 "pre_cts: clk tap $zone with [llength [dict get $zone_sinks $zone]] sinks, $branch_count stages, [format %.0f [expr {double([::path_length $path]) / $dbu}]] um from the hub"
}
utl::info FLW 945 "pre_cts: clk root path of $root_count stages, [format %.0f [expr {double([::path_length $root_path]) / $dbu}]] um"

# Leaf trees under the taps, the gates and the slow clocks only
set other_roots {}
foreach name {pclk tck} {
  lappend other_roots [[[$block findBTerm $name] getNet] getName]
}
# The builder splits the list at spaces and finds each net by its
# database name, escapes included
set clock_nets [concat $tap_nets $gated_nets $other_roots]

# Left to itself the builder took sg13g2_buf_16 for every stage, which
# drove 4.6 sinks on average and drew a third of the block's power (33.5
# of 99.8 mW, run 23). A leaf cluster of 8 registers within 50 um is about
# 35 fF, which buf_4 drives, and buf_8 heads each leaf tree.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -clk_nets [join $clock_nets " "]]
