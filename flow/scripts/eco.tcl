# ============================================================================
# eco.tcl    One repair round on the routed block (ROUND, default 1)
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# Rounds after the first start from the previous round's extracted layout.
# Their new cells carry the round in their names.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set tag   [expr {$round == 1 ? "" : "r${round}_"}]

# A cell of the given master put in at (x, y), driven from net, that
# drives the pins moved. Its output net takes the cell's name.
proc eco_buffer {block master name net moved x y} {
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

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

# Macro outputs above 90% of their Liberty limits at slow (64 fF, 1.0 ns).
# Release 1.1 ended with a read-data output at 63.36 fF, so these nets get
# a buffer beside the pin like the pins over a limit.
set macro_cap_ceiling  [expr {0.9 * 64e-15}]
set macro_slew_ceiling [expr {0.9 * 1.0e-9}]
set margin_nets [dict create]
set margin_report [open $::env(OUT_DIR)/eco_macro_outputs.rpt w]
puts $margin_report [format "%-40s %9s %9s" "macro output" "cap (fF)" "slew (ns)"]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set cap  [[$pin net] capacitance slow max]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$cap > $macro_cap_ceiling || $slew > $macro_slew_ceiling} {
      dict set margin_nets [[$iterm getNet] getName] [$iterm getNet]
      puts $margin_report [format "%-40s %9.2f %9.3f" $name [expr {$cap * 1e15}] [expr {$slew * 1e9}]]
    }
  }
}
close $margin_report

# Cell outputs above 97% of their Liberty capacitance limit at slow. The
# sign-off extraction reads a net a little above the flow's at times: in
# run 30 the ECO's reroute lengthened u_input.in_wr_point[6] around buffer
# row 4 after round 1's repair, round 2 read it at 299.9 fF, under its
# limit of 300 fF, and sign-off at 300.2 fF. Such a net gets a buffer
# beside its driver like a pin over its limit. The limits come from the
# slow Liberty files (pF).
set cap_share 0.97
set output_limits [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set handle [open $lib]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set output_limits $cell/$pin [expr {$value * 1e-12}]
    }
  }
  close $handle
}
if {![dict size $output_limits]} {
  utl::error FLW 960 "eco: no max_capacitance found in the slow Liberty files"
}
set near_report [open $::env(OUT_DIR)/eco_near_limits.rpt w]
puts $near_report [format "%-48s %9s %9s" "cell output above [expr {round($cap_share * 100)}]% of its limit" "cap (fF)" "limit"]
set near_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $margin_nets [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} continue
  set key [$master getName]/[[$driver getMTerm] getName]
  if {![dict exists $output_limits $key]} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    utl::error FLW 962 "eco: the timer does not find net [$net getName]"
  }
  set cap [$sta_net capacitance slow max]
  set limit [dict get $output_limits $key]
  if {$cap > $cap_share * $limit} {
    dict set margin_nets [$net getName] $net
    incr near_count
    puts $near_report [format "%-48s %9.2f %9.2f" "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [expr {$cap * 1e15}] [expr {$limit * 1e15}]]
  }
}
close $near_report
utl::info FLW 961 "eco round $round: $near_count cell outputs above [expr {round($cap_share * 100)}]% of their capacitance limit"

# A later round stops here when the previous one left no pin over its slew
# or capacitance limit, no macro output above its ceiling and no hold miss. Setup does not decide it: the flow
# constraints' 7.5 ns budget on the scan-mode fan-out, which no sign-off
# mode times, reads -0.72 ns after the first round (run 20).
set pins_over  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 956 [format "eco round %d: %d pins over slew or capacitance, %d macro outputs above 90%% or cell outputs above 97%%, worst hold %.3f ns" \
                     $round $pins_over [dict size $margin_nets] [expr {$hold_worst * 1e9}]]
if {$round > 1 && $pins_over == 0 && [dict size $margin_nets] == 0 && $hold_worst >= 0} {
  set marker [open $::env(OUT_DIR)/eco_clean w]
  puts $marker "round $round: nothing left to repair"
  close $marker
  exit
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] route_capacity.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Tie cells far from their loads
# ----------------------------------------------------------------------------

# Placement legalized the tie cells of peak list B's constant inputs up to
# 326 um south of their pins, where the diodes beside the pins had taken
# the nearest sites, and the resizer leaves tie nets alone: 0.690 ns of
# slew at slow against 0.595 on A_DIN[55] in run 34's sign-off. A tie cell
# more than 50 um from a load moves to the free site nearest its loads'
# centre, which makes it a moved cell whose nets are routed again.
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
rsp_diode_rows $block
set tie_report [open $::env(OUT_DIR)/eco_ties.rpt w]
puts $tie_report [format "%-40s %9s %9s" "tie cell" "before" "after"]
set tie_moves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} continue
  lassign [$output getAvgXY] found tx ty
  set far 0
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $tx) + abs($y - $ty))}]
  }
  if {$far <= 50 * [$block getDefUnits]} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set pin [[$output getMTerm] getBBox]
  set site [rsp_diode_site $cx $cy [$master getWidth] \
              [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $far]
  if {$site eq {}} {
    utl::warn FLW 980 "eco: tie cell [$inst getName] has no free site nearer its loads"
    continue
  }
  lassign $site cost sx sy orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $sx $sy
  rsp_diode_take $sx $sy [$master getWidth]
  lassign [$output getAvgXY] found nx ny
  set after 0
  foreach x $xs y $ys {
    set after [expr {max($after, abs($x - $nx) + abs($y - $ny))}]
  }
  puts $tie_report [format "%-40s %6.1f um %6.1f um" [$inst getName] \
    [expr {double($far) / [$block getDefUnits]}] [expr {double($after) / [$block getDefUnits]}]]
  incr tie_moves
}
close $tie_report
utl::info FLW 981 "eco round $round: $tie_moves tie cells moved beside their loads"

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
  set delay [eco_buffer $block [lindex $delay_masters 0] macro_clock_delay_${tag}$delay_index $feed $clock_pins \
               {*}[$driver getLocation]]
  [[$delay findITerm X] getNet] setSigType CLOCK
  incr delay_index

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
set pin_nets [dict merge $pin_nets $margin_nets]

foreach net [dict values $pin_nets] {
  set driver ""
  set macro_outputs {}
  set macro_inputs [dict create]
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
        dict lappend macro_inputs [[$iterm getInst] getName] $iterm
      }
    }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

  # Each entry: the pins that the new buffer drives, and the pins that it
  # stands among. The inputs of one macro get a buffer of their own, since
  # a buffer at the middle of three macros' pins still drove 300 um to
  # each end (0.597 ns at slow against 0.595, run 20).
  if {[llength $macro_outputs]} {
    set groups [list [list $loads $macro_outputs]]
    set master sg13g2_buf_4
  } elseif {[dict size $macro_inputs]} {
    set groups [lmap pins [dict values $macro_inputs] {list $pins $pins}]
    set master sg13g2_buf_8
  } else {
    set groups [list [list $loads [list $driver]]]
    set master sg13g2_buf_8
  }

  foreach group $groups {
    lassign $group moved anchor_pins
    if {![llength $moved]} continue
    set xs {}
    set ys {}
    foreach iterm $anchor_pins {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    eco_buffer $block $master pin_buffer_${tag}$pin_index $net $moved \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr pin_index
  }
}
utl::info FLW 955 "eco: $pin_index buffers at pins over their limits"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# A later round repairs hold only. Its setup and design-rule repairs
# reworked nets that the first round had settled: in a trial second round
# on run 20's layout, the fan-out repair split the MBIST element broadcast,
# whose twelve loads it counts with their antenna diodes, with a buf_1 of
# 1.77 ns, and the worst setup at slow fell from +0.154 to +0.02 ns.
if {$round == 1} {
  repair_timing -setup -setup_margin 0.0 -verbose
}
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 -verbose

# Design rules last, in the first round. Every net gets a placement estimate, and the
# extraction then replaces it on every net that it holds, so the resizer
# sees the extracted wires and gives a net that it creates an estimate.
# With the extraction alone a new net has no wire, and the resizer put
# buf_1 cells on 900 um nets (2.0 ns slew on the MBIST address nets, run
# 16). The estimate comes after the other changes, since the resizer stops
# on one made after it (EST-0104), and the timing repair, which stopped on
# the incremental route with it (GRT-0703), runs on the extraction alone.
#
# Antenna diodes leave their nets during this repair. Its fan-out count
# takes them for loads, where sign-off does not: in run 21 it split the
# scan-mode net (4 gates and 6 diodes) with a buf_2 that drove 0.46 pF at
# 1.45 ns, and the flow's 7.5 ns budget on that bit was missed by 0.64 ns.
# Each diode goes back onto the net of the gate nearest it among those
# that its net reached, so that it stays on the wire that it protects.
if {$round == 1} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] diode_x diode_y
    set anchor ""
    set best 1e12
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
      if {$distance < $best} {
        set best $distance
        set anchor $iterm
      }
    }
    $diode disconnect
    lappend diodes [list $diode $anchor $net]
  }

  estimate_parasitics -placement
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  repair_design -slew_margin 30 -cap_margin 20

  foreach entry $diodes {
    lassign $entry diode anchor net
    $diode connect [expr {$anchor eq "" ? $net : [$anchor getNet]}]
  }
  utl::info FLW 957 "eco: [llength $diodes] antenna diodes held out of the design-rule repair"
}

# SRAM input diodes that a new buffer split from their pins go back onto
# the pins' nets, both of which the new buffer touches, so that both are
# routed again; loads that a new buffer moved get diodes of their own
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
lassign [rsp_macro_diodes $block] diodes returned
utl::info FLW 973 "eco: $diodes antenna diodes at SRAM pins and SRAM loads, $returned put back on the nets of their SRAM inputs"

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
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt

write_db  $::env(OUT_DIR)/6_1_fill.odb
write_sdc $::env(OUT_DIR)/6_1_fill.sdc
