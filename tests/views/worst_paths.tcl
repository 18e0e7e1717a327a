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

# One line a port and side, 'none' where no path is timed
proc write_port_figures {handle} {
  foreach side {max min} {
    foreach {ports direction} [list [all_inputs -no_clocks] -from [all_outputs] -to] {
      foreach port $ports {
        set found [worst $side $direction $port]
        set slack [expr {$found eq "" ? "none" : [format %.4f [lindex $found 0]]}]
        puts $handle [format "set {slack(%s,%s)} %s" $side [get_full_name $port] $slack]
      }
    }
  }
}
