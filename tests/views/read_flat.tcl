# ============================================================================
# read_flat.tcl    Flat netlist, parasitics and mode constraints in OpenSTA
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mimetite_rsp
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] worst_paths.tcl]

set label "$::env(MODE) $::env(CORNER) flat"
set handle [open $::env(OUT) a]
puts $handle "INFO $label: setup [describe [worst max]], hold [describe [worst min]]"
puts $handle "INFO $label port paths: setup [describe [port_worst max]], hold [describe [port_worst min]]"
close $handle

# ----------------------------------------------------------------------------
# Figures for the model session
# ----------------------------------------------------------------------------

# Mean clock arrivals at the port registers and the worst slack at each
# port, for the wrapper of the Liberty model
if {[info exists ::env(FLAT_FIGURES)]} {
  set handle [open $::env(FLAT_FIGURES) w]
  puts $handle "# $::env(CORNER) figures of the flat netlist, from read_flat.tcl"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle [format "set arrival(%s) %.4f" $name [mean_clock_arrival $name]]
  }
  foreach side {max min} {
    foreach port [all_inputs -no_clocks] {
      set found [worst $side -from $port]
      if {$found ne ""} {
        puts $handle [format "set flat(%s,%s) %.4f" $side [get_full_name $port] [lindex $found 0]]
      }
    }
    foreach port [all_outputs] {
      set found [worst $side -to $port]
      if {$found ne ""} {
        puts $handle [format "set flat(%s,%s) %.4f" $side [get_full_name $port] [lindex $found 0]]
      }
    }
  }
  close $handle
}
