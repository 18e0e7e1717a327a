# ============================================================================
# eco.tcl    Repair round on the routed block
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

tee -file $::env(OUT_DIR)/eco_before.rpt {report_worst_slack -max}
tee -file $::env(OUT_DIR)/eco_before.rpt -append {report_worst_slack -min}
tee -file $::env(OUT_DIR)/eco_before.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] route_capacity.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# The tree stage sets each macro clock about 0.7 ns ahead of its pin
# registers from placement estimates, and the routed trees came out up to
# 0.35 ns further apart (1.016 to 1.050 ns on four macros, run 16). A macro
# whose lead is over 0.95 ns gets a delay cell in front of its clock pins,
# the one that brings the lead nearest 0.85 ns. The lead is measured with
# the extracted parasitics, before the repairs.
source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

set lead_goal     0.85
set lead_ceiling  0.95
set delay_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lead_report   [open $::env(OUT_DIR)/eco_macro_clocks.rpt w]
puts $lead_report [format "%-24s %9s %9s %9s  %s" macro "reg mean" before after "delay cell"]

set delay_index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pins {}
  foreach iterm [$macro getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  set registers [::pin_registers $macro [string map {.u_macro ""} [$macro getName]]]
  if {![llength $clock_pins] || ![llength $registers]} continue

  set pin_name [[[lindex $clock_pins 0] getMTerm] getName]
  set register_mean [::mean [lmap register $registers {::late_arrival $register CLK}]]
  set lead [expr {$register_mean - [::late_arrival $macro $pin_name]}]
  if {$lead <= $lead_ceiling} {
    puts $lead_report [format "%-24s %9.3f %9.3f %9.3f  %s" [$macro getName] $register_mean $lead $lead -]
    continue
  }

  set feed [[lindex $clock_pins 0] getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] macro_clock_delay_$delay_index]
  set delayed [odb::dbNet_create $block macro_clock_delay_${delay_index}_net]
  $delayed setSigType CLOCK
  incr delay_index
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $delayed
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $delayed
  }
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED

  set best_master ""
  set best_error 1e9
  foreach master $delay_masters {
    $delay swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs($register_mean - [::late_arrival $macro $pin_name] - $lead_goal)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best_master]
  puts $lead_report [format "%-24s %9.3f %9.3f %9.3f  %s" [$macro getName] $register_mean $lead \
    [expr {$register_mean - [::late_arrival $macro $pin_name]}] $best_master]
}
close $lead_report

# ----------------------------------------------------------------------------
# Pins over their limits
# ----------------------------------------------------------------------------

# The resizer's estimate knows no detour, and it leaves some nets as the
# extraction had found them: in run 17 the MBIST address nets to rows 1
# and 2 (0.68 ns at slow against 0.60) and four read-data outputs (70 fF
# against 64), in run 18 fifteen pins of write-data gates whose nets reach
# both banks of a row (2.80 ns against 2.51). Every net with a pin on the
# extraction's slew or capacitance list gets a buffer. A macro output
# drives its loads through a buffer beside the pin, a net's macro inputs
# are driven by a buffer at their middle, and a cell drives its loads
# through a buffer beside it.
set pin_index 0
set pin_nets [dict create]
set section ""
set violations [open $::env(OUT_DIR)/eco_before.rpt]
foreach line [split [read $violations] "\n"] {
  if {[regexp {^max (\S+)} $line -> section]} continue
  if {$section ni {slew capacitance}} continue
  if {![regexp {^(\S+)/([^/\s]+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
  dict set pin_nets [[$iterm getNet] getName] [$iterm getNet]
}
close $violations

foreach net [dict values $pin_nets] {
  set driver ""
  set macro_outputs {}
  set macro_inputs {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_outputs $iterm
      }
    } else {
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_inputs $iterm
      }
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength $macro_outputs]} {
    set moved $loads
    set anchor_pins $macro_outputs
    set master sg13g2_buf_4
  } elseif {[llength $macro_inputs]} {
    set moved $macro_inputs
    set anchor_pins $macro_inputs
    set master sg13g2_buf_8
  } else {
    set moved $loads
    set anchor_pins [list $driver]
    set master sg13g2_buf_8
  }
  if {![llength $moved]} continue

  set xs {}
  set ys {}
  foreach iterm $anchor_pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] pin_buffer_$pin_index]
  set output [odb::dbNet_create $block pin_buffer_${pin_index}_net]
  incr pin_index
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 955 "eco: $pin_index buffers at pins over their limits"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 -verbose

# Design rules last. Every net gets a placement estimate, and the
# extraction then replaces it on every net that it holds, so the resizer
# sees the extracted wires and gives a net that it creates an estimate.
# With the extraction alone a new net has no wire, and the resizer put
# buf_1 cells on 900 um nets (2.0 ns slew on the MBIST address nets, run
# 16). The estimate comes after the other changes, since the resizer stops
# on one made after it (EST-0104), and the timing repair, which stopped on
# the incremental route with it (GRT-0703), runs on the extraction alone.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
repair_design -slew_margin 30 -cap_margin 20

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net that touches a new, resized or moved cell, or a cell within
# 2 um of one, loses its wires, so that the router takes it up again from
# the incremental global route. Nets of untouched neighbours are included
# because the router otherwise stops on their pins (DRT-1231) once a new
# cell stands next to them.
set margin [expr {round(2.0 * [$block getDefUnits])}]
set bucket [expr {20 * [$block getDefUnits]}]

set touched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$master getName] {*}[$inst getLocation]]} continue
  lappend touched $inst
}

set near [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $margin) / $bucket - 1}]
  set x1 [expr {([$box xMax] + $margin) / $bucket}]
  set y0 [expr {([$box yMin] - $margin) / $bucket - 1}]
  set y1 [expr {([$box yMax] + $margin) / $bucket}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      dict lappend near "$x,$y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

set reroute $touched
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
  if {![dict exists $near $key]} continue
  foreach area [dict get $near $key] {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
      lappend reroute $inst
      break
    }
  }
}

set changed [dict create]
foreach inst $reroute {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 951 "eco: [llength $touched] cells changed, [dict size $changed] nets rerouted"

# Diodes wait for the detailed routes. A diode put in from the global
# route moved its neighbours, whose pins the router then found without an
# access point (DRT-1231, one diode in run 16 and 21 in a trial on its
# database).
global_route -end_incremental

# Should the router still find a pin without access, every signal wire is
# taken up and the whole block is routed again from its guides
if {[catch {detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1} message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  utl::warn FLW 952 "eco: $message, so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1
}

# Diodes on the nets that the new routes left over the antenna ratio, as
# the flow's own routing stage does
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt

write_db  $::env(OUT_DIR)/6_1_fill.odb
write_sdc $::env(OUT_DIR)/6_1_fill.sdc
