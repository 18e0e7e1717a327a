# ============================================================================
# worst_paths.tcl    Worst slack and endpoint of a path selection
# ============================================================================

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  set found {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

proc describe {found} {
  if {$found eq ""} {
    return "no path"
  }
  lassign $found slack endpoint
  return [format "%+.3f ns at %s" $slack $endpoint]
}

proc port_worst {side} {
  set inputs  [worst $side -from [all_inputs -no_clocks]]
  set outputs [worst $side -to [all_outputs]]
  if {$inputs eq "" || ($outputs ne "" && [lindex $outputs 0] < [lindex $inputs 0])} {
    return $outputs
  }
  return $inputs
}

