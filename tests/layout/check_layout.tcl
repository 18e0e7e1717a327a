# ============================================================================
# check_layout.tcl    Utilization, hold-buffer area and SRAM pin diodes
# ============================================================================

set passed 0
set failed 0

proc pass {item text} {
  upvar #0 passed passed
  puts "PASS $item: $text"
  incr passed
}

proc fail {item text} {
  upvar #0 failed failed
  puts "FAIL $item: $text"
  incr failed
}

proc finish {} {
  upvar #0 passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  fail input "database [expr {[info exists ::env(DB)] ? $::env(DB) : "(DB unset)"}] not readable"
  finish
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc area {master} {
  upvar #0 dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER) are left out, as in the
# floorplan's utilization
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr macro_count
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$cell_count == 0 || $macro_count != 12 || $core_area <= 0} {
  fail input "$cell_count cells and $macro_count macros in a core of [format %.0f $core_area] um2"
  finish
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The outline was sized for 52% from an estimate of 0.75 mm2 of cells. One
# point is about 32,600 um2 of cells here, so the band of 47 to 57% lets the
# final cell area miss the estimate by a fifth either way. Outside it the
# outline no longer follows from the logic and must be sized again.
set target     52.0
set band_low   47.0
set band_high  57.0

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f %%, band %.0f to %.0f %%" \
  $utilization $cell_area $macro_area $core_area $target $band_low $band_high]
if {$utilization >= $band_low && $utilization <= $band_high} {
  pass utilization $text
} else {
  fail utilization $text
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The resizer names every buffer that hold repair inserts "hold" followed
# by a number, so they are found by that name alone. Delay cells under
# other names are counted apart, so that a change of naming shows.
set hold_limit 8.0
set hold_area  0.0
set hold_count 0
set hold_masters [dict create]
set other_delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_count
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr other_delays
  }
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%d cells, %.0f um2, %.2f %% of %.0f um2 of cells, limit %.0f %%" \
  $hold_count $hold_area $hold_share $cell_area $hold_limit]
if {$hold_share < $hold_limit} {
  pass hold_buffers $text
} else {
  fail hold_buffers $text
}
dict for {name count} $hold_masters {
  puts [format "INFO hold_buffers: %-24s %6d" $name $count]
}
puts "INFO hold_buffers: $other_delays delay cells not named hold*"

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAM pins
# ----------------------------------------------------------------------------

# Every SRAM input, and every gate that an SRAM output drives, has an
# sg13g2_antennanp on its net within 25 um of its pin: from the centre of
# the pin to the centre of the diode's pin, Manhattan. A pin whose net
# holds no diode counts as infinitely far.
set diode_limit 25.0
set diode_bins  {10 20 25 40 80}
set diode_far   {}
set diode_count [dict create inputs 0 loads 0]
set diode_hist  [dict create]
foreach bin [concat $diode_bins more none] {
  dict set diode_hist $bin 0
}

proc diode_distance {net x y} {
  upvar #0 dbu dbu
  set nearest inf
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [$iterm getAvgXY] found dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$nearest eq "inf" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set targets {}
    if {[$pin isInputSignal]} {
      lappend targets [list $pin inputs "[$macro getName]/[[$pin getMTerm] getName]"]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal]} continue
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend targets [list $load loads \
          "[$inst getName]/[[$load getMTerm] getName] (from [$macro getName]/[[$pin getMTerm] getName])"]
      }
    }
    foreach target $targets {
      lassign $target iterm kind name
      lassign [$iterm getAvgXY] found x y
      set distance [diode_distance $net $x $y]
      dict incr diode_count $kind
      set bin [expr {$distance eq "inf" ? "none" : "more"}]
      foreach limit [lreverse $diode_bins] {
        if {$distance ne "inf" && $distance <= $limit} {
          set bin $limit
        }
      }
      dict incr diode_hist $bin
      if {$distance eq "inf" || $distance > $diode_limit} {
        lappend diode_far [list $distance $name]
      }
    }
  }
}

set text [format "%d SRAM inputs and %d gates behind SRAM outputs, %d with their nearest diode beyond %.0f um" \
  [dict get $diode_count inputs] [dict get $diode_count loads] [llength $diode_far] $diode_limit]
if {[dict get $diode_count inputs] == 0} {
  fail macro_diodes "no SRAM input found"
} elseif {[llength $diode_far] == 0} {
  pass macro_diodes $text
} else {
  fail macro_diodes $text
}
set low 0
foreach bin [concat $diode_bins more none] {
  switch $bin {
    more    {set label "over $low um"}
    none    {set label "no diode"}
    default {set label "$low to $bin um"}
  }
  puts [format "INFO macro_diodes: %-14s %6d" $label [dict get $diode_hist $bin]]
  if {[string is integer $bin]} {
    set low $bin
  }
}
foreach entry [lsort -real -decreasing -index 0 \
                 [lmap entry $diode_far {lreplace $entry 0 0 [expr {[lindex $entry 0] eq "inf" ? 1e9 : [lindex $entry 0]}]}]] {
  lassign $entry distance name
  puts [format "INFO macro_diodes: beyond: %-48s %s" $name \
    [expr {$distance >= 1e9 ? "no diode" : [format "%.1f um" $distance]}]]
}

finish
