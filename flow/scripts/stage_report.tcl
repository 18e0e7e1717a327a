# ============================================================================
# stage_report.tcl    Timing, clock tree and hold buffers at both corners
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   $::env(OUT)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Parasitics go in ahead of the constraints, because the port budgets are
# measured from the clock arrivals while the SDC is read
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]
switch $::env(PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing {
    if {![grt::have_routes]} {
      utl::error FLW 961 "stage_report: no global route in $::env(DB)"
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set handle [open $out w]
puts $handle "$::env(STAGE), [file tail $::env(SDC)], parasitics from $::env(PARASITICS)\n"

# ----------------------------------------------------------------------------
# Slack by clock and corner
# ----------------------------------------------------------------------------

puts $handle "Worst slack by capture clock (ns)"
puts $handle [format "%-6s %-6s %9s %9s" clock corner setup hold]
foreach corner {slow fast} {
  foreach clock {clk pclk tck} {

    # A path end is freed by the next search, so slacks are read at once
    set paths [find_timing_paths -path_delay max -scenes $corner -to [get_clocks $clock] -group_path_count 1]
    set setup [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set paths [find_timing_paths -path_delay min -scenes $corner -to [get_clocks $clock] -group_path_count 1]
    set hold  [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts $handle [format "%-6s %-6s %9.3f %9.3f" $clock $corner $setup $hold]
  }
}
close $handle

tee -file $out -append {report_tns -max}
tee -file $out -append {report_tns -min}
tee -file $out -append {report_worst_slack -max}
tee -file $out -append {report_worst_slack -min}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Register clock pins only, midway between early and late, as the port
# budgets count them. The spread is the global skew.
set handle [open $out a]
puts $handle "\nRegister clock arrival (ns)"
puts $handle [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers min mean max spread]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk pclk tck} {
  if {![dict exists $latencies $clock]} {
    puts $handle [format "%-6s no propagated arrivals" $clock]
    continue
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-6s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# Lead of each macro clock pin over the mean arrival of the registers that
# drive the macro from inside its wrapper
puts $handle "\nMacro clock lead over the pin registers (ns)"
puts $handle [format "%-26s %-10s %8s %8s %8s %8s" macro pin "reg slow" "lead" "reg fast" "lead"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [string map {.u_macro ""} [$inst getName]]
  set registers [::pin_registers $inst $wrapper]
  foreach corner {slow fast} {
    set sum($corner) 0.0
    set count($corner) 0
  }
  dict for {pin corners} [dict get $latencies clk] {
    set owner [sta::get_full_name [$pin instance]]
    foreach register $registers {
      if {$owner eq [string map {\\ ""} [$register getName]]} {
        foreach corner {slow fast} {
          set sum($corner) [expr {$sum($corner) + [dict get $corners $corner] * 1e9}]
          incr count($corner)
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *CLK $pin_name]} continue
    set pin [get_pins [string map {\\ ""} "[$inst getName]/$pin_name"]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set line [format "%-26s %-10s" [$inst getName] $pin_name]
    foreach corner {slow fast} {
      if {!$count($corner) || ![dict exists $arrivals clk $corner]} {
        append line [format " %8s %8s" - -]
        continue
      }
      set mean [expr {$sum($corner) / $count($corner)}]
      append line [format " %8.3f %8.3f" $mean [expr {$mean - [dict get $arrivals clk $corner] * 1e9}]]
    }
    puts $handle $line
  }
}

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set clock_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf* [$inst getName]] || [string match macro_clock_* [$inst getName]]} {
    incr clock_count
  }
}
puts $handle [format "\nCell area %.0f um2, hold buffers %d cells %.0f um2 (%.2f %%), clock buffers %d" \
  $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $clock_count]
close $handle

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------

tee -file $out -append {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $out -append {report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -file $out -append {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -file $out -append {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -file $out -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
