# ============================================================================
# read_model.tcl    Liberty model of the block in a wrapper top
# ============================================================================

read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL)

# ----------------------------------------------------------------------------
# Wrapper top
# ----------------------------------------------------------------------------

# The wrapper takes the ports of the block netlist and places the block
# as one cell
set ports {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $handle

set wrapper [file join $::env(WORK) mimetite_rsp_wrapper_$::env(CORNER).v]
set handle [open $wrapper w]
puts $handle "module mimetite_rsp_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $handle "  $direction $range$name;"
}
puts $handle "  mimetite_rsp u_block ([join [lmap port $ports {set name [lindex $port 2]; format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design mimetite_rsp_wrapper

# ----------------------------------------------------------------------------
# Function constraints on the wrapper ports
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the mean clock arrival at the port
# registers, which the model holds inside its arcs. Each budget is moved
# by that arrival, as the flat session of the corner measured it, so that
# it counts from the clock port. Case analysis on internal pins has
# nothing to act on and is left out. The derates are left out as well.
# write_timing_model writes its arcs without them, and a derate here
# would scale the clock latency held inside the arcs.
source $::env(FLAT_FIGURES)

proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc shifted {sign arguments} {
  set clock ""
  set result {}
  set moved 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-clock -reference_pin}} {
      incr i
      if {$word eq "-clock"} {
        set clock [lindex $arguments $i]
        lappend result $word $clock
      }
    } elseif {!$moved && [string is double -strict $word]} {
      lappend result [expr {$word + $sign * $::arrival($clock)}]
      set moved 1
    } else {
      lappend result $word
    }
  }
  return $result
}

rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  sdc_set_input_delay {*}[shifted 1 $args]
}
proc set_output_delay {args} {
  sdc_set_output_delay {*}[shifted -1 $args]
}

set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set kept [lmap line $lines {
  expr {[regexp {^\s*source |get_pins|set_timing_derate} $line] ? "" : $line}
}]
set wrapper_sdc [file join $::env(WORK) mimetite_rsp_wrapper_$::env(CORNER).sdc]
set handle [open $wrapper_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $wrapper_sdc

rename set_input_delay  {}
rename set_output_delay {}
rename sdc_set_input_delay  set_input_delay
rename sdc_set_output_delay set_output_delay

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] worst_paths.tcl]

# The flat figure is the worst slack at the same port
proc against_flat {side found} {
  if {$found eq ""} {
    return "no path"
  }
  set port [lindex [split [lindex $found 1] /] end]
  set flat [expr {[info exists ::flat($side,$port)] ? [format "%+.3f ns" $::flat($side,$port)] : "no path"}]
  return "[describe $found] (flat $flat)"
}

set handle [open $::env(OUT) a]
puts $handle "INFO func $::env(CORNER) model: setup [against_flat max [worst max]], hold [against_flat min [worst min]]"
close $handle
