# ============================================================================
# read_flat.tcl    Flat netlist, parasitics and mode constraints timed
# ============================================================================

# In openroad with LEF_FILES this is the reference, the mode SDC read as
# sign-off reads it. In plain sta it reads the hand-off SDC, which must
# stand alone.
if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mimetite_rsp
read_spef $::env(SPEF)

set reference [info exists ::env(LEF_FILES)]
if {$reference} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] worst_paths.tcl]

if {!$reference} {
  set label "$::env(MODE) $::env(CORNER) flat"
  set handle [open $::env(OUT) a]
  puts $handle "INFO $label: setup [describe [worst max]], hold [describe [worst min]]"
  puts $handle "INFO $label port paths: setup [describe [port_worst max]], hold [describe [port_worst min]]"
  close $handle
}

# ----------------------------------------------------------------------------
# Figures per port
# ----------------------------------------------------------------------------

# The worst slack at each port, and for the reference the mean clock
# arrivals at the port registers, which the wrapper of the Liberty model
# counts its budgets from
set handle [open $::env(FIGURES) w]
puts $handle "# $::env(MODE) $::env(CORNER) figures of [file tail $::env(SDC)], from read_flat.tcl"
if {$reference} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle [format "set arrival(%s) %.4f" $name [mean_clock_arrival $name]]
  }
}
write_port_figures $handle
close $handle
