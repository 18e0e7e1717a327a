# ============================================================================
# read_model.tcl    Liberty model of the block in a wrapper top
# ============================================================================

# The late model times setup and the early one hold
read_liberty $::env(CELL_LIB)
if {[info exists ::env(MODEL_EARLY)]} {
  read_liberty -max $::env(MODEL)
  read_liberty -min $::env(MODEL_EARLY)
} else {
  read_liberty $::env(MODEL)
}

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

# The hand-off SDC counts port budgets from a register clock pin, whose
# arrival the model holds inside its arcs. Each budget is moved by the
# mean arrival at the port registers, as the reference session of the
# corner measured it, so that it counts from the clock port. Case analysis
# on internal pins has nothing to act on and is left out. The derates are
# left out as well, because a derate here would scale the clock latency
# held inside the arcs. The model carries their effect in its margins.
source $::env(FLAT_FIGURES)

proc shifted {sign arguments} {
  set clock ""
  set result {}
  set moved 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word eq "-clock"} {
      incr i
      set clock [lindex $arguments $i]
      lappend result $word $clock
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
  set line [regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line ""]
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
  set flat "no path"
  if {[info exists ::slack($side,$port)] && $::slack($side,$port) ne "none"} {
    set flat [format "%+.3f ns" $::slack($side,$port)]
  }
  return "[describe $found] (flat $flat)"
}

if {[info exists ::env(OUT)]} {
  set handle [open $::env(OUT) a]
  puts $handle "INFO func $::env(CORNER) model: setup [against_flat max [worst max]], hold [against_flat min [worst min]]"
  close $handle
}

set handle [open $::env(FIGURES) w]
puts $handle "# func $::env(CORNER) figures of [file tail $::env(MODEL)] in a wrapper, from read_model.tcl"
write_port_figures $handle
close $handle
