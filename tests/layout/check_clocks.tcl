# ============================================================================
# check_clocks.tcl    Clock skew, insertion, macro lead and crossings
# ============================================================================

set passed 0
set failed 0

proc pass {item text} {
  upvar #0 passed passed
  puts "PASS $item: $text"
  incr passed
}

proc fail {item text} {
  upvar #0 failed failed
  puts "FAIL $item: $text"
  incr failed
}

proc finish {} {
  upvar #0 passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DB CORNER LIB_FILES SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail input "$name is not set"
    finish
  }
}
set corner $::env(CORNER)
set layer_rc [file join [file dirname [file normalize [info script]]] .. .. flow scripts layer_rc.tcl]
set inputs [list $::env(DB) $::env(SDC) $layer_rc {*}$::env(LIB_FILES)]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  lappend inputs $::env(SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    fail input "$path not readable"
    finish
  }
}

read_db $::env(DB)
set block [ord::get_db_block]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Parasitics go in before the SDC, whose port budgets read the arrivals
source $layer_rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "INFO parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "INFO parasitics: estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late latency of the edge that the clock's rising edge launches. At a
# pin behind an odd number of inverters that edge is a fall, and the rise
# comes half a period later.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {$fall > $rise ? $rise : $fall}]
}

proc is_macro {pin} {
  upvar #0 block block
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Latency of every register and macro clock pin, by instance and pin name.
# The database escapes bus brackets in names and the timer does not, so
# backslashes are dropped from both sides.
proc key {inst pin} {
  return [string map {\\ ""} "[$inst getName]/$pin"]
}

set arrival [dict create]
foreach clock {clk pclk tck} {
  if {[get_clocks -quiet $clock] eq ""} continue
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set arrival [string map {\\ ""} [get_full_name $pin]] [latency $pin]
  }
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

# The specification sets no insertion limit. Every register sink must be
# reached through the built tree, and the insertion is printed for the
# chip's clock tree, which has to match it. Global skew is held to a tenth
# of the period, which bounds what skew alone can take from any
# single-cycle path. Macro clock pins are early on purpose and are judged
# apart below.
set skew_share 0.10

foreach clock {clk pclk tck} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail clock "$clock is not defined by $::env(SDC)"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set times {}
  set unclocked 0
  set on_port 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[is_macro $pin]} continue
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      incr on_port
    }
    set time [latency $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail insertion "$clock at $corner: no register sink has an arrival"
    continue
  }

  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set skew_limit [expr {$skew_share * $period}]

  set text [format "%s at %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, %d without arrival, %d on the port net" \
    $clock $corner [llength $times] $low $high $mean $unclocked $on_port]
  if {!$unclocked && !$on_port} {
    pass insertion $text
  } else {
    fail insertion $text
  }

  set text [format "%s at %s: %.3f ns, limit %.3f ns" $clock $corner $skew $skew_limit]
  if {$skew <= $skew_limit} {
    pass skew $text
  } else {
    fail skew $text
  }
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# Each macro clock pin leads the mean of its pin registers by about 0.7 ns
# at the slow corner, so that their clock-to-output covers the macro hold
# time without delay cells. The lead is judged at slow and only printed at
# fast, where the hold times are shorter.
set lead_low  0.5
set lead_high 1.0
set pass_masters {sg13g2_buf_* sg13g2_dlygate*}

proc pin_registers {macro wrapper} {
  upvar #0 pass_masters pass_masters
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[string match $wrapper.* [$inst getName]] && $inst ni $found} {
          lappend found $inst
        }
        break
      }
      set through 0
      foreach pattern $pass_masters {
        if {[string match $pattern $master]} {
          set through 1
        }
      }
      if {!$through} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return $found
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name    [$inst getName]
  set wrapper [string map {.u_macro ""} $name]

  set registers [pin_registers $inst $wrapper]
  set times {}
  foreach register $registers {
    set key [key $register CLK]
    if {[dict exists $arrival $key] && [dict get $arrival $key] ne ""} {
      lappend times [dict get $arrival $key]
    }
  }
  if {![llength $times]} {
    fail macro_lead "$name at $corner: no clocked pin registers found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set leads {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} continue

    # BIST clock pins have no timing arcs in the macro views
    set key [key $inst $pin_name]
    if {![dict exists $arrival $key]} continue
    if {[dict get $arrival $key] eq ""} {
      fail macro_lead "$key at $corner: no clock arrival"
      continue
    }
    lappend leads [expr {$mean - [dict get $arrival $key]}]
  }
  if {![llength $leads]} {
    fail macro_lead "$name at $corner: no timed clock pin"
    continue
  }

  set low  [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  set text [format "%s at %s: %.3f to %.3f ns over %d pins, %d registers at %.3f ns" \
    $name $corner $low $high [llength $leads] [llength $times] $mean]
  if {$corner ne "slow"} {
    puts "INFO macro_lead: $text"
  } elseif {$low >= $lead_low && $high <= $lead_high} {
    pass macro_lead "$text, band $lead_low to $lead_high ns"
  } else {
    fail macro_lead "$text, band $lead_low to $lead_high ns"
  }
}
if {$macros != 12} {
  fail macro_lead "$macros macros, not 12"
}

# ----------------------------------------------------------------------------
# Clock nets across macros
# ----------------------------------------------------------------------------

# No clock net may join pins on opposite sides of a macro, since its wire
# would have to pass round or over it. The nets read are those marked as
# clock and those that reach a clock pin. The check is geometric, so it
# runs with the slow corner only.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

proc crosses {points box} {
  set below 0
  set above 0
  set west 0
  set east 0
  foreach point $points {
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      if {$y < [$box yMin]} {set below 1}
      if {$y > [$box yMax]} {set above 1}
    }
    if {$y >= [$box yMin] && $y <= [$box yMax]} {
      if {$x < [$box xMin]} {set west 1}
      if {$x > [$box xMax]} {set east 1}
    }
  }
  return [expr {($below && $above) || ($west && $east)}]
}

if {$corner eq "slow"} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  set crossing {}
  set read 0
  foreach net [$block getNets] {
    set is_clock [expr {[$net getSigType] eq "CLOCK"}]
    if {!$is_clock} {
      foreach iterm [$net getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
          set is_clock 1
          break
        }
      }
    }
    if {!$is_clock} continue
    incr read
    set points [pin_points $net]
    foreach entry $macro_boxes {
      lassign $entry name box
      if {[crosses $points $box]} {
        lappend crossing "[$net getName] across $name"
        puts "INFO macro_crossing: [$net getName] across $name"
        break
      }
    }
  }
  set text "$read clock nets, [llength $crossing] with pins on opposite sides of a macro"
  if {[llength $crossing]} {
    fail macro_crossing $text
  } else {
    pass macro_crossing $text
  }
}

finish
