# ============================================================================
# macro_diodes.tcl    Antenna diodes at the SRAM pins and their loads
# ============================================================================

# check_antennas sees an SRAM only through its LEF, not the metal and
# gates inside it. Every SRAM input, and every gate that an SRAM output
# drives, gets an sg13g2_antennanp on its net, on the free cell site
# nearest to its pin, unless a diode on the net already stands within
# reach (20 um). Distances run from the centre of the pin to the centre
# of the diode's pin, Manhattan. Each diode is placed legal and FIRM, so
# that no later legalization carries it away from its pin. The limit is
# 25 um: a macro's 10 um keep-out and the row grid come first, and the
# diodes of dense pins spread along the rows.
#
# The diodes of the SRAM inputs are placed before global placement, while
# the rows beside the pins are still free, and each carries the name of
# its pin (property rsp_pin). A repair buffer that comes between a diode
# and its pin leaves the diode on the driver's side; every later call
# first puts each such diode back on the net of its pin. A pin whose
# nearest free site lies beyond the limit still gets the nearest diode
# that can be placed, and a warning; tests/layout/check_layout.tcl fails
# on it.

# Occupied spans of every cell row, from the placed cells and the
# placement blockages. Row y (DBU) -> sorted, merged starts and ends.
proc rsp_diode_rows {block} {
  upvar #0 rsp_diode_map map

  set segments [dict create]
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict lappend segments [$box yMin] \
      [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ys [lsort -integer [dict keys $segments]]
  set y0 [lindex $ys 0]

  set spans [dict create]
  foreach y $ys {
    dict set spans $y {}
  }
  set add_box {{x1 y1 x2 y2} {
    upvar spans spans
    upvar y0 y0
    upvar height height
    set first [expr {max(0, ($y1 - $y0) / $height)}]
    set last  [expr {($y2 - $y0 + $height - 1) / $height - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      set y [expr {$y0 + $k * $height}]
      if {![dict exists $spans $y]} continue
      if {$y >= $y2 || $y + $height <= $y1} continue
      dict lappend spans $y [list $x1 $x2]
    }
  }}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    apply $add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    apply $add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  set starts [dict create]
  set ends   [dict create]
  foreach y $ys {
    set s {}
    set e {}
    foreach span [lsort -integer -index 0 [dict get $spans $y]] {
      lassign $span x1 x2
      if {[llength $e] && $x1 <= [lindex $e end]} {
        lset e end [expr {max([lindex $e end], $x2)}]
      } else {
        lappend s $x1
        lappend e $x2
      }
    }
    dict set starts $y $s
    dict set ends $y $e
  }
  set map [dict create segments $segments starts $starts ends $ends ys $ys height $height]
}

# The free site nearest to the point px, py for a cell of the given width,
# whose pin centre lies at ox and oy (R0) from its origin. Returns
# {cost x y orient}, or {} if no site lies within the search radius.
proc rsp_diode_site {px py width ox oy radius} {
  upvar #0 rsp_diode_map map
  set height [dict get $map height]
  set ys     [dict get $map ys]
  set best   [list $radius]

  # Rows in the order of their distance from py
  set rows {}
  foreach y $ys {
    set dy [expr {min(abs($y + $oy - $py), abs($y + $height - $oy - $py))}]
    if {$dy < $radius} {
      lappend rows [list $dy $y]
    }
  }

  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy y
    if {$dy >= [lindex $best 0]} break
    set starts [dict get $map starts $y]
    set ends   [dict get $map ends $y]
    set count  [llength $starts]
    # Gap g lies between span g-1 and span g
    set index [lsearch -integer -sorted -bisect $starts $px]
    incr index
    foreach segment [dict get $map segments $y] {
      lassign $segment sx0 sx1 site orient
      set pin_y [expr {$orient eq "MX" ? $y + $height - $oy : $y + $oy}]
      set dy [expr {abs($pin_y - $py)}]
      foreach step {1 -1} {
        set g [expr {$step > 0 ? $index : $index - 1}]
        while {$g >= 0 && $g <= $count} {
          set a [expr {$g == 0 ? $sx0 : max($sx0, [lindex $ends [expr {$g - 1}]])}]
          set b [expr {$g == $count ? $sx1 : min($sx1, [lindex $starts $g])}]
          # Stop once the gaps lie farther than the best site
          if {$step > 0 && $a - $px + $dy >= [lindex $best 0]} break
          if {$step < 0 && $px - $b + $dy >= [lindex $best 0]} break
          set xa [expr {$sx0 + (($a - $sx0 + $site - 1) / $site) * $site}]
          set xb [expr {$sx0 + (($b - $width - $sx0) / $site) * $site}]
          if {$b - $width >= $sx0 && $xa <= $xb} {
            set x [expr {$sx0 + round(double($px - $ox - $sx0) / $site) * $site}]
            set x [expr {max($xa, min($x, $xb))}]
            set cost [expr {abs($x + $ox - $px) + $dy}]
            if {$cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
          incr g $step
        }
      }
    }
  }
  if {[llength $best] == 1} {
    return {}
  }
  return $best
}

# Marks a new cell's span as taken
proc rsp_diode_take {x y width} {
  upvar #0 rsp_diode_map map
  set starts [dict get $map starts $y]
  set ends   [dict get $map ends $y]
  set index [expr {[lsearch -integer -sorted -bisect $starts $x] + 1}]
  dict set map starts $y [linsert $starts $index $x]
  dict set map ends $y [linsert $ends $index [expr {$x + $width}]]
}

# Puts each tagged diode back on the net of its SRAM input. Returns the
# number of diodes moved.
proc rsp_diode_return {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set tag [odb::dbStringProperty_find $inst rsp_pin]
    if {$tag eq "NULL"} continue
    lassign [$tag getValue] macro_name pin_name
    set macro [$block findInst $macro_name]
    set pin [expr {$macro eq "NULL" ? "NULL" : [$macro findITerm $pin_name]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      utl::warn FLW 978 "macro_diodes: [$inst getName] names $macro_name/$pin_name, which has no net"
      continue
    }
    set diode [$inst findITerm A]
    if {[$diode getNet] eq [$pin getNet]} continue
    if {[$diode getNet] ne "NULL"} {
      $diode disconnect
    }
    $diode connect [$pin getNet]
    incr moved
  }
  return $moved
}

# Places the missing diodes of the given kinds (inputs: SRAM inputs;
# loads: gates behind SRAM outputs), after putting tagged diodes back on
# the nets of their pins. Returns {added returned}.
proc rsp_macro_diodes {block {kinds {inputs loads}} {reach_um 20} {limit_um 25}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set units  [$block getDefUnits]
  set reach  [expr {round($reach_um * $units)}]
  set limit  [expr {round($limit_um * $units)}]
  set radius [expr {round(100 * $units)}]
  set width  [$master getWidth]
  set pin    [[$master findMTerm A] getBBox]
  set ox     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set oy     [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set index  0
  set added  0
  set far    0

  set returned [rsp_diode_return $block]
  rsp_diode_rows $block

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue

    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # Targets: the input pin itself, or each gate behind an output
      set targets {}
      if {[$pin isInputSignal]} {
        if {"inputs" ni $kinds} continue
        lassign [$pin getAvgXY] found x y
        lappend targets [list $x $y "[$macro getName]/[[$pin getMTerm] getName]" \
                           [list [$macro getName] [[$pin getMTerm] getName]]]
      } elseif {[$pin isOutputSignal]} {
        if {"loads" ni $kinds} continue
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal]} continue
          if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lassign [$load getAvgXY] found x y
          lappend targets [list $x $y "[$inst getName]/[[$load getMTerm] getName]" {}]
        }
      } else {
        continue
      }

      # Diodes already on the net
      set diodes {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [$iterm getAvgXY] found dx dy
        lappend diodes [list $dx $dy]
      }

      foreach target $targets {
        lassign $target x y name tag
        set nearest 1e12
        foreach location $diodes {
          lassign $location dx dy
          set nearest [expr {min($nearest, abs($dx - $x) + abs($dy - $y))}]
        }
        if {$nearest <= $reach} continue

        set site [rsp_diode_site $x $y $width $ox $oy $radius]
        if {$site eq {} || [lindex $site 0] >= $nearest} {
          if {$nearest > $limit} {
            utl::warn FLW 975 "macro_diodes: $name has no free site nearer than its diode at [format %.1f [expr {$nearest / double($units)}]] um"
            incr far
          }
          continue
        }
        lassign $site cost sx sy orient
        if {$cost > $limit} {
          utl::warn FLW 976 "macro_diodes: $name has its nearest free site [format %.1f [expr {$cost / double($units)}]] um away"
          incr far
        }

        while {[$block findInst macro_diode_$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm A] connect $net
        $diode setOrient $orient
        $diode setLocation $sx $sy
        $diode setPlacementStatus FIRM
        if {$tag ne {}} {
          odb::dbStringProperty_create $diode rsp_pin $tag
        }
        rsp_diode_take $sx $sy $width
        lassign [[$diode findITerm A] getAvgXY] found dx dy
        lappend diodes [list $dx $dy]
        incr added
      }
    }
  }
  if {$far} {
    utl::warn FLW 977 "macro_diodes: $far pins without a diode within $limit_um um"
  }
  return [list $added $returned]
}
