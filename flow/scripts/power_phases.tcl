# ============================================================================
# power_phases.tcl    Netlist export and power per workload window
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set work  $::env(WORK)

# ----------------------------------------------------------------------------
# Netlist, drivers and parasitics source
# ----------------------------------------------------------------------------

if {$::env(STEP) eq "netlist"} {
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $work/netlist.v

  # One line per signal net: name, then each driver as instance and pin,
  # or as - and the input port
  set handle [open $work/drivers.tsv w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set line [list [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend line - [$bterm getName]
      }
    }
    puts $handle [join $line "\t"]
  }
  close $handle

  set handle [open $work/routes.txt w]
  puts $handle [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# Libraries, constraints and parasitics at typ
# ----------------------------------------------------------------------------

define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}

source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
switch $::env(PARASITICS) {
  spef           { read_spef -corner typ $::env(SPEF) }
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Power per window
# ----------------------------------------------------------------------------

foreach window $::env(WINDOWS) {
  read_saif -scope mimetite_rsp $work/$window.saif
  puts "WINDOW $window"
  report_activity_annotation
  report_power -scene typ -digits 6
  puts "END $window"
}
