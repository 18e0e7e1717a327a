# ============================================================================
# correlation.tcl    Setup slack of chosen endpoints, one database
# ============================================================================

# Run twice: on the routed database with the sign-off SPEF (ENDPOINTS
# unset), which writes its worst 50 setup endpoints, then on the global
# route database (ENDPOINTS set to that file), which reads the same
# endpoints with global-route parasitics.
read_db $::env(DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

proc endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $::env(OUT) w]
if {![info exists ::env(ENDPOINTS)] || $::env(ENDPOINTS) eq ""} {
  # Register data pins only, recovery checks left out
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -to [get_clocks clk]]
  set count 0
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {[string match */RESET_B $pin] || $count >= 50} continue
    puts $out [format "%s %.4f" $pin [get_property $path slack]]
    incr count
  }
} else {
  set handle [open $::env(ENDPOINTS)]
  foreach line [split [string trim [read $handle]] \n] {
    set pin [lindex $line 0]
    set slack [endpoint_slack [get_pins $pin]]
    puts $out [format "%s %s" $pin [expr {$slack eq "" ? "none" : [format %.4f $slack]}]]
  }
  close $handle
}
close $out
