# ============================================================================
# tree_report.tcl    Clock tree cells and net capacitance
# ============================================================================

foreach name {DB LIB_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock networks from the ports
# ----------------------------------------------------------------------------

# Buffers, inverters, gates and delay cells pass the clock on; registers
# and macros end it
set tree_cells [dict create]
set tree_nets {}
set sinks 0
foreach port {clk pclk tck} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dly|slgcp|lgcp)} $master]} {
        incr sinks
        continue
      }
      set output [expr {[string match *lgcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
      set next [[$inst findITerm $output] getNet]
      dict set tree_cells [$inst getName] [list $port $master]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells by master
# ----------------------------------------------------------------------------

set by_master [dict create]
dict for {name entry} $tree_cells {
  lassign $entry port master
  dict incr by_master "$port $master"
}
puts "INFO parasitics: $parasitics"
puts "INFO tree: [dict size $tree_cells] cells, [llength $tree_nets] nets, $sinks sinks"
foreach key [lsort [dict keys $by_master]] {
  lassign $key port master
  puts [format "CELLS %-5s %-18s %6d" $port $master [dict get $by_master $key]]
}

# ----------------------------------------------------------------------------
# Net capacitance
# ----------------------------------------------------------------------------

# report_net gives pin and wire capacitance of the loaded corner in pF
set pin_total  0.0
set wire_total 0.0
foreach net $tree_nets {
  sta::with_output_to_variable text [list report_net -digits 6 [$net getName]]
  # A range gives the rise and fall figures, the larger one is taken
  if {![regexp {Pin capacitance: ([0-9.]+)-?([0-9.]*)} $text all pin pin_max] ||
      ![regexp {Wire capacitance: ([0-9.]+)-?([0-9.]*)} $text all wire wire_max]} {
    puts "FAIL capacitance: no figure for [$net getName]"
    exit 1
  }
  if {$pin_max ne ""} {
    set pin $pin_max
  }
  if {$wire_max ne ""} {
    set wire $wire_max
  }
  set pin_total  [expr {$pin_total + $pin}]
  set wire_total [expr {$wire_total + $wire}]
}
puts [format "CAP pin %.2f pF, wire %.2f pF, total %.2f pF" $pin_total $wire_total [expr {$pin_total + $wire_total}]]
