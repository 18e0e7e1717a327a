# ============================================================================
# post_cts.tcl    Early macro clocks, timing repair and legalization
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

# ----------------------------------------------------------------------------
# Clock tree nets
# ----------------------------------------------------------------------------

# Every net of a tree below its root, with the buffer that drives it
proc ::tree_nets {root} {
  set found [list [list $root ""]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    set net [lindex $found $index 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL" && ![string match macro_clock_* [$inst getName]]} {
        lappend found [list $next $inst]
      }
    }
  }
  return $found
}

proc ::fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Tree fanout
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] tree_fanout.tcl]
if {$split_count} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree buffers beside their sinks
# ----------------------------------------------------------------------------

# The tree builder put the south-east leaf buffers in the strip under the
# target list, while their registers stand above it (596 ps clock slew at
# typ, 39 nets across the list, run 16). A tree buffer that has a macro
# between itself and every one of its sinks is moved to the middle of its
# sinks. So is one that stands in another zone than all of its sinks: in
# run 18 the builder put the south-east zone's root and upper stages under
# the target list, though every sink of the zone was above it (clk at 3.57
# ns there against 2.61 ns at the earliest registers). The builder's dummy
# loads follow their driver. Leaf nets go first, so that a parent moved
# later follows the new places of its children.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc ::apart {x0 y0 x1 y1 box} {
  if {$x0 >= [$box xMin] && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $x1 <= [$box xMax]} {
    return [expr {($y0 < [$box yMin] && $y1 > [$box yMax]) || ($y1 < [$box yMin] && $y0 > [$box yMax])}]
  }
  if {$y0 >= [$box yMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin] && $y1 <= [$box yMax]} {
    return [expr {($x0 < [$box xMin] && $x1 > [$box xMax]) || ($x1 < [$box xMin] && $x0 > [$box xMax])}]
  }
  return 0
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}

set moved 0
for {set round 0} {$round < 10} {incr round} {
  set moved_now 0
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} continue
    lassign [$buffer getLocation] bx by
    set xs {}
    set ys {}
    set zones {}
    set separated 1
    set dummies {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      if {[string match clkload* [[$sink getInst] getName]]} {
        lappend dummies [$sink getInst]
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[::clock_zone $x $y] ni $zones} {
        lappend zones [::clock_zone $x $y]
      }
      set blocked 0
      foreach box $macro_boxes {
        if {[::apart $bx $by $x $y $box]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        set separated 0
      }
    }
    if {![llength $xs]} continue
    set astray [expr {[llength $zones] == 1 && [::clock_zone $bx $by] ne [lindex $zones 0]}]
    if {!$separated && !$astray} continue
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($center_x - $bx) + abs($center_y - $by) < 2 * [$block getDefUnits]} continue
    $buffer setLocation $center_x $center_y
    foreach dummy $dummies {
      $dummy setLocation $center_x $center_y
    }
    incr moved_now
  }
  incr moved $moved_now
  if {!$moved_now} break
}
utl::info FLW 953 "post_cts: $moved tree buffers moved beside their sinks"
if {$moved} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock gates fed from the trunk
# ----------------------------------------------------------------------------

# Each gate's own tree is as deep as a tap's, and the gate adds its delay,
# so a gate hung on its tap's tree clocks its registers about 0.5 ns after
# the ungated ones. Each gate is moved to the stage of its zone's branch
# that brings the mean of its registers nearest the ungated mean.
proc ::register_arrivals {net} {
  set found {}
  set queue [list $net]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach sink [[lindex $queue $index] getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[[$sink getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend found [::late_arrival $inst CLK]
      }
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Registers under the taps, gated ones left out
proc ::ungated_arrivals {} {
  set found {}
  foreach zone $::clock_zones {
    set tap [[ord::get_db_block] findInst clk_trunk_${zone}_$::clock_branch_stages]
    set found [concat $found [::register_arrivals [[$tap findITerm X] getNet]]]
  }
  return $found
}
set ungated_mean [::mean [::ungated_arrivals]]

# Parasitics of the nets that a move touched, estimated again from
# placement, and every delay recomputed. A new estimate of the whole block
# took 1.4 s for each candidate on run 28's tree database, where the tree
# stage took 73 minutes in run 26; this took 0.05 s and gave the same
# arrivals to the picosecond in three moves of a gate there. Without the
# delay invalidation the timer kept a stale delay in one of the three.
proc ::refresh_parasitics {nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      estimate_parasitics -placement
      return
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}

# Every candidate is tried and measured: the net the tree builder gave the
# gate, and each stage of its zone's branch
proc ::feed_gates {gates target pad} {
  set block [ord::get_db_block]
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set zone [::clock_zone $x $y]
    set clock_pin [$gate findITerm CLK]
    if {![dict exists $::gate_home $gate]} {
      dict set ::gate_home $gate [$clock_pin getNet]
    }
    set candidates [lsort -unique [list [dict get $::gate_home $gate] [$clock_pin getNet]]]
    set drivers {}
    for {set stage 1} {$stage < $::clock_branch_stages} {incr stage} {
      lappend drivers clk_trunk_${zone}_$stage
    }

    # A gate with a deep tree may need the root path, which runs up the
    # opening beside band B and the south strip, so not for band A
    if {![string match band_a_* $zone]} {
      for {set stage 1} {$stage < $::clock_root_stages} {incr stage} {
        lappend drivers clk_trunk_root_$stage
      }
    }
    foreach name $drivers {
      set driver [$block findInst $name]
      if {$driver eq "NULL"} continue
      set net [[$driver findITerm X] getNet]
      if {$net eq [$clock_pin getNet] || [::fanout $net] < 8} {
        lappend candidates $net
      }
    }
    # The latest feed that is not late, else the earliest one; delay
    # stages then make up what is left
    set below ""
    set below_mean -1e9
    set earliest ""
    set earliest_mean 1e9
    foreach net $candidates {
      set previous [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      ::refresh_parasitics [list $previous $net]
      set mean [::mean [::register_arrivals [[$gate findITerm GCLK] getNet]]]
      if {$mean <= $target + 0.05 && $mean > $below_mean} {
        set below $net
        set below_mean $mean
      }
      if {$mean < $earliest_mean} {
        set earliest $net
        set earliest_mean $mean
      }
    }
    set best [expr {$below ne "" ? $below : $earliest}]
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    ::refresh_parasitics [list $previous $best]
    if {$pad} {
      ::pad_clock_pin $gate CLK [[$gate findITerm GCLK] getNet] $target
    }
  }
}

# Buffer stages in front of a clock pin, one at a time and measured, until
# the registers under the given net come within 0.1 ns of the target. The
# parasitics must be current when it is called.
proc ::pad_clock_pin {inst pin_name measured target} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  for {set stage 0} {$stage < 8} {incr stage} {
    if {[::mean [::register_arrivals $measured]] >= $target - 0.1} break
    set pin [$inst findITerm $pin_name]
    set feed [$pin getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_pad_$::pad_index
    incr ::pad_index
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    $pin disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $pad_net
    $pin connect $pad_net
    lassign [$inst getLocation] x y
    $pad setLocation [expr {$x - (2 * $stage + 2) * 2 * $dbu}] $y
    $pad setPlacementStatus PLACED
    ::refresh_parasitics [list $feed $pad_net]
    incr count
  }
  return $count
}
set ::pad_index 0

set ::gate_home [dict create]
::feed_gates $gates $ungated_mean 0

# ----------------------------------------------------------------------------
# Tap delay
# ----------------------------------------------------------------------------

# A zone with few sinks gets a shallow leaf tree, and a gate with a wide
# tree clocks late from any feed. Buffer stages are added in front of each
# early tap, one at a time and measured, until its registers come within
# 0.1 ns of the latest group's mean. The gates are then fed again.
estimate_parasitics -placement
set group_means {}
foreach zone $::clock_zones {
  set tap [$block findInst clk_trunk_${zone}_$::clock_branch_stages]
  lappend group_means [::mean [::register_arrivals [[$tap findITerm X] getNet]]]
}
foreach gate $gates {
  lappend group_means [::mean [::register_arrivals [[$gate findITerm GCLK] getNet]]]
}
set latest_mean [tcl::mathfunc::max {*}$group_means]

set pad_count 0
foreach zone $::clock_zones {
  set tap [$block findInst clk_trunk_${zone}_$::clock_branch_stages]
  incr pad_count [::pad_clock_pin $tap A [[$tap findITerm X] getNet] $latest_mean]
}
utl::info FLW 947 "post_cts: $pad_count delay stages in front of the taps, latest group mean [format %.3f $latest_mean] ns"

# Legal sites for the new stages before anything more is measured
detailed_placement

estimate_parasitics -placement
set ungated_mean [::mean [::ungated_arrivals]]
::feed_gates $gates $ungated_mean 1
detailed_placement

# A gate fed later moves its long wire onto or off a branch stage that an
# earlier gate hangs on, which speeds or slows that gate's registers. In
# run 26 the south-east copies ended 0.3 to 0.4 ns early, and CFAR B's
# noise sum lost that much setup. Every gate is measured once more and
# padded where it is still early.
estimate_parasitics -placement
set ungated_mean [::mean [::ungated_arrivals]]
set late_pads 0
foreach gate $gates {
  incr late_pads [::pad_clock_pin $gate CLK [[$gate findITerm GCLK] getNet] $ungated_mean]
}
detailed_placement
utl::info FLW 959 "post_cts: $late_pads delay stages in front of gates still early, ungated mean [format %.3f $ungated_mean] ns"

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report "Clock gates against the ungated registers, slow corner, after the tree (ns)\n"
puts $report [format "%-40s %-14s %9s %9s  %s" gate zone "reg mean" ungated "fed from"]
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts $report [format "%-40s %-14s %9.3f %9.3f  %s" [$gate getName] [::clock_zone $x $y] \
    [::mean [::register_arrivals [[$gate findITerm GCLK] getNet]]] $ungated_mean \
    [[[$gate findITerm CLK] getNet] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins, fed through a
# feed buffer beside the driver of the tree net that brings the macro
# clock about 0.7 ns before the macro's pin registers. The choice is
# measured and corrected up to four times, because the estimate of the
# new wire and buffers is rough.
set macro_lead      0.7
set buffer_delay    0.12
set wire_delay      0.0002
set driver_master   [[ord::get_db] findMaster sg13g2_buf_4]
set feed_master     [[ord::get_db] findMaster sg13g2_buf_8]
set halo            [expr {12 * $dbu}]

set macro_pins [dict create]
set best_error [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin net
  dict lappend macro_pins $name $pin
  dict set macro_root $name $net
}

set macro_index 0
foreach name [dict keys $macro_pins] {
  set macro [$block findInst $name]
  set box   [$macro getBBox]

  # Registers and target arrival
  set registers [::pin_registers $macro [string map {.u_macro ""} $name]]
  if {![llength $registers]} {
    utl::error FLW 942 "post_cts: no pin registers found for $name"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [::late_arrival $register CLK]}]
  }
  dict set register_mean $name [expr {$total / [llength $registers]}]
  dict set target $name [expr {[dict get $register_mean $name] - $macro_lead}]

  # Buffer beside the clock pins, outside the keep-out of the edge that
  # holds them (the west edge for the upright peak list)
  set xs {}
  set ys {}
  foreach pin [dict get $macro_pins $name] {
    set pin_box [[$macro findITerm $pin] getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set edges [list \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east]
  set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  switch $edge {
    south {set y [expr {max([$box yMin] - $halo - 4 * $dbu, [[$block getCoreArea] yMin])}]}
    north {set y [expr {[$box yMax] + $halo}]}
    west  {set x [expr {[$box xMin] - $halo - 4 * $dbu}]}
    east  {set x [expr {[$box xMax] + $halo}]}
  }
  set buffer [odb::dbInst_create $block $driver_master macro_clock_$macro_index]
  # The net takes a suffix, because Yosys and Verilator reject a netlist in
  # which a net and an instance share a name
  set output [odb::dbNet_create $block macro_clock_${macro_index}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach pin [dict get $macro_pins $name] {
    [$macro findITerm $pin] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_buffer $name $buffer

  # A feed buffer beside the driver of the chosen tree net carries the long
  # wire to the macro. Hung on the tree directly, the wires of four macros
  # loaded band A's tap net, and every register of that zone came 0.4 ns
  # later than the rest (clk skew 0.86 ns routed, run 28).
  set feed [odb::dbInst_create $block $feed_master macro_clock_${macro_index}_feed]
  set feed_net [odb::dbNet_create $block macro_clock_${macro_index}_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  dict set macro_feed $name $feed
  dict set correction $name 0.0
  incr macro_index
}

# Pick the feeding net, measure, correct
for {set round 0} {$round < 5} {incr round} {
  foreach name [dict keys $macro_pins] {
    set buffer [dict get $macro_buffer $name]
    lassign [$buffer getLocation] x y
    set input [[dict get $macro_feed $name] findITerm A]
    set current [$input getNet]
    if {$current ne "NULL"} {
      $input disconnect
    }

    set best ""
    set best_cost 1e9
    foreach entry [::tree_nets [$block findNet [dict get $macro_root $name]]] {
      set net [lindex $entry 0]
      if {[::fanout $net] >= 8} continue

      # Only nets driven from the macro's own zone, so that no feed joins
      # both sides of a macro row
      set driver [lindex $entry 1]
      if {$driver eq ""} continue
      lassign [$driver getLocation] driver_x driver_y
      if {[::clock_zone $driver_x $driver_y] ne [::clock_zone $x $y]} continue
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      set arrival [::late_arrival $driver X]
      set predicted [expr {$arrival + 2 * $buffer_delay + $wire_delay * $distance + [dict get $correction $name]}]
      set cost [expr {abs($predicted - [dict get $target $name]) + $wire_delay * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_place [list $driver_x $driver_y]
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "post_cts: no tree net can feed the clock of $name"
    }
    $input connect $best
    [dict get $macro_feed $name] setLocation {*}$best_place
  }

  estimate_parasitics -placement
  set settled 1
  foreach name [dict keys $macro_pins] {
    set macro [$block findInst $name]
    set arrival [::late_arrival $macro [lindex [dict get $macro_pins $name] 0]]
    set error [expr {$arrival - [dict get $target $name]}]
    if {![dict exists $best_error $name] || abs($error) < [dict get $best_error $name]} {
      dict set best_error $name [expr {abs($error)}]
      set feed [dict get $macro_feed $name]
      dict set best_net $name [[$feed findITerm A] getNet]
      dict set best_feed_place $name [$feed getLocation]
    }
    if {abs($error) > 0.1} {
      dict set correction $name [expr {[dict get $correction $name] + $error}]
      set settled 0
    }
  }
  if {$settled} break
}

# Best feed of every round
foreach name [dict keys $macro_pins] {
  set feed [dict get $macro_feed $name]
  set input [$feed findITerm A]
  if {[$input getNet] ne [dict get $best_net $name]} {
    $input disconnect
    $input connect [dict get $best_net $name]
  }
  $feed setLocation {*}[dict get $best_feed_place $name]
}
estimate_parasitics -placement
foreach name [dict keys $macro_pins] {
  set macro [$block findInst $name]
  dict set achieved $name [::late_arrival $macro [lindex [dict get $macro_pins $name] 0]]
}

set report [open $::env(REPORTS_DIR)/macro_clocks.rpt w]
puts $report "Macro clock pins against their pin registers, slow corner, after the tree (ns)\n"
puts $report [format "%-26s %9s %9s %9s %9s %6s  %s" macro registers "reg mean" target "macro" lead "fed from"]
foreach name [dict keys $macro_pins] {
  set buffer [dict get $macro_buffer $name]
  set lead [expr {[dict get $register_mean $name] - [dict get $achieved $name]}]
  puts $report [format "%-26s %9d %9.3f %9.3f %9.3f %6.3f  %s" $name \
    [llength [::pin_registers [$block findInst $name] [string map {.u_macro ""} $name]]] \
    [dict get $register_mean $name] [dict get $target $name] [dict get $achieved $name] $lead \
    [[[[dict get $macro_feed $name] findITerm A] getNet] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival, which exists
# only now. SDC_FILE is gone from the environment at this stage.
set ::clock_tree_built 1
source $::env(RSP_FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect

# Default rules on the tree
# The global router drops the non-default rule of one clock net at a time
# when it meets overflow, and reroutes everything after each. The tree
# keeps the default width and spacing instead.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
