# ============================================================================
# sdc_view.tcl    Hand-off SDC of one mode, standing alone
# ============================================================================

# The mode SDC counts its port budgets from the mean clock arrival through
# the sign-off tool's clock-arrival procedures, which a chip team does not
# have. It is read here as sign-off reads it, command by command, and
# written again with the value of each procedure call in its place.
read_db $::env(DB)
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(PARASITICS)_$corner.spef
}

# ----------------------------------------------------------------------------
# Commands of the mode SDC
# ----------------------------------------------------------------------------

set handle [open $::env(SDC)]
set source_lines [split [read -nonewline $handle] \n]
close $handle

# The mode file's banner gives way to the hand-off file's own
if {[regexp {^# =+$} [lindex $source_lines 0]]} {
  set source_lines [lrange $source_lines [expr {[lsearch -regexp [lrange $source_lines 1 end] {^# =+$}] + 2}] end]
}

set items {}
set command ""
foreach line $source_lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend items [list text $line]
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    lappend items [list command [string trimright $command \n]]
    set command ""
  }
}
if {$command ne ""} {
  error "[file tail $::env(SDC)] ends inside a command"
}

# ----------------------------------------------------------------------------
# Values per corner
# ----------------------------------------------------------------------------

# With all corners loaded, at_mean_arrival names the register nearest the
# mean at every corner, so that one file serves each of them. A session
# with one corner, as sign-off runs, may name another register for each
# corner (run 21: the slow choice arrives 15 ps early at fast).
# mean_clock_arrival gives a number per corner and is asked for each.
proc for_corner {text corner} {
  regsub -all {\[mean_clock_arrival\s+([^\s\]]+)\s*\]} $text "\[mean_clock_arrival \\1 $corner\]"
}

proc rendered {value} {
  set words {}
  foreach word $value {
    if {[regexp {_p_Pin$} $word]} {
      lappend words "\[get_pins {[get_full_name $word]}\]"
    } elseif {[string is double -strict $word]} {
      lappend words [format %.4f $word]
    } else {
      lappend words $word
    }
  }
  return [join $words " "]
}

proc every {text} {
  set line {}
  foreach corner $::corners {
    dict set line $corner $text
  }
  return $line
}

# A ? in a name pattern matches a bus bracket in OpenROAD but not in plain
# sta, so such a pattern is written out as the names it matches here
proc named_objects {text} {
  foreach {whole command pattern} [regexp -all -inline {\[(get_cells|get_pins)\s+\{([^{}]*\?[^{}]*)\}\]} $text] {
    set names {}
    foreach object [$command $pattern] {
      lappend names [get_full_name $object]
    }
    if {![llength $names]} {
      error "[file tail $::env(SDC)]: $pattern matches nothing"
    }
    set text [string map [list $whole "\[$command {[join $names]}\]"] $text]
  }
  return $text
}

proc arrival_call {text} {
  regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $text
}

set ::clock_tree_built 1
array set values {}
set lines {}
set first_resolved -1
foreach item $items {
  lassign $item kind text
  if {$kind eq "text"} {
    lappend lines [every $text]
    continue
  }
  if {[regexp {^\s*source\s} $text]} {
    uplevel #0 $text
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+(.+)$} $text -> name]} {
    foreach corner [lreverse $corners] {
      uplevel #0 [for_corner $text $corner]
      dict set values($name) $corner [set ::$name]
    }
    if {[arrival_call $text] && $first_resolved < 0} {
      set first_resolved [llength $lines]
    }
    continue
  }
  if {[arrival_call $text]} {
    error "[file tail $::env(SDC)]: a clock-arrival call outside a set command: $text"
  }
  uplevel #0 $text
  set line {}
  foreach corner $corners {
    set written $text
    foreach name [array names values] {
      set value [rendered [dict get $values($name) $corner]]
      set written [string map [list "{*}\$$name" $value "{*}\${$name}" $value] $written]
      if {[llength [dict get $values($name) $corner]] == 1} {
        set written [string map [list "\$\{$name\}" $value] $written]
        set written [regsub -all "\\\$$name\\M" $written [string map {\\ \\\\ & \\&} $value]]
      }
    }
    if {[string first "\$" [regsub -all {\{[^{}]*\}} $written ""]] >= 0} {
      error "[file tail $::env(SDC)]: a value that can't be resolved: $text"
    }
    dict set line $corner [named_objects $written]
  }
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The clock-arrival procedures propagate every clock once the tree is
# built, which the mode SDC leaves to them. The hand-off file says so at
# their first call.
set propagated [lmap clock [all_clocks] {
  expr {[$clock is_propagated] ? [get_name $clock] : [continue]}
}]
if {$first_resolved >= 0 && [llength $propagated]} {
  set lines [linsert $lines $first_resolved \
    [every "# Clocks propagated through the tree of this layout"] \
    [every "set_propagated_clock \[get_clocks {$propagated}\]"] \
    [every ""]]
}

# ----------------------------------------------------------------------------
# Written files
# ----------------------------------------------------------------------------

set mode_file [file tail $::env(SDC)]
set stage [file rootname [file tail $::env(DB)]]
set same 1
foreach line $lines {
  if {[llength [lsort -unique [dict values $line]]] > 1} {
    set same 0
  }
}

proc header {name lines} {
  upvar mode_file mode_file stage stage corners corners
  set rule [string repeat = 76]
  return [list \
    "# $rule" \
    "# $name    Hand-off constraints of one mode" \
    "# $rule" \
    "" \
    "# Generated by sdc_view.tcl from $mode_file on $stage.odb with the" \
    "# parasitics [join [lmap corner $corners {format %s_%s.spef $stage $corner}] {, }]." \
    "# Each port budget counts from the register clock pin nearest the mean" \
    "# clock arrival, which the signed-off SDC finds on this layout through" \
    "# the clock-arrival procedures of the sign-off tool. The pin is written" \
    "# here in their place, so that the file sources nothing and reads in" \
    "# any SDC timer." \
    {*}$lines]
}

# The call lines leave blank lines behind, and runs of them are kept to one
proc write_line {handle text} {
  if {$text ne "" || $::last ne ""} {
    puts $handle $text
  }
  set ::last $text
}

foreach old [glob -nocomplain [file rootname $::env(OUT)]*.sdc] {
  file delete $old
}
if {$same} {
  set out $::env(OUT)
  set last header
  set handle [open $out w]
  puts $handle [join [header [file tail $out] [list \
    "# The register is the one nearest the mean at every corner together," \
    "# so this file serves the corners [join $corners {, }]."]] \n]
  foreach line $lines {
    write_line $handle [dict get $line [lindex $corners 0]]
  }
  close $handle
  puts "sdc_view: [file tail $out] for [join $corners {, }]"
} else {
  foreach corner $corners {
    set out [file rootname $::env(OUT)]_$corner.sdc
    set last header
    set handle [open $out w]
    puts $handle [join [header [file tail $out] [list \
      "# The mode asks for a value that differs per corner, so each corner" \
      "# has a file of its own. This one is for the $corner corner."]] \n]
    foreach line $lines {
      write_line $handle [dict get $line $corner]
    }
    close $handle
    puts "sdc_view: [file tail $out] for $corner"
  }
}
