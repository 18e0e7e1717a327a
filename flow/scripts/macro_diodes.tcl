# ============================================================================
# macro_diodes.tcl    Antenna diodes at the SRAM pins and their loads
# ============================================================================

# check_antennas sees an SRAM only through its LEF, not the metal and
# gates inside it. In the GDS, a net into an SRAM input, or a gate behind
# an SRAM output, can then exceed the kit's cumulative ratio where a
# higher metal is the first to join the driver (229 against 200 on an
# MBIST address net, run 32). Every SRAM input and every gate that an SRAM
# output drives gets a diode beside it, unless a diode on its net already
# stands within 20 um. The caller legalizes and routes the new cells.
proc rsp_macro_diodes {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set units  [$block getDefUnits]
  set reach  [expr {20 * $units}]
  set gap    [expr {11 * $units}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set core   [$block getCoreArea]
  set index  0
  set added  0

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

      # Targets: the input pin itself, or each gate behind an output
      set targets {}
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        set below [expr {$y - [$box yMin]}]
        set above [expr {[$box yMax] - $y}]
        set left  [expr {$x - [$box xMin]}]
        set right [expr {[$box xMax] - $x}]
        set nearest [lindex [lsort -integer [list $below $above $left $right]] 0]
        if {$nearest == $below} {
          set y [expr {[$box yMin] - $gap - $height}]
        } elseif {$nearest == $above} {
          set y [expr {[$box yMax] + $gap}]
        } elseif {$nearest == $left} {
          set x [expr {[$box xMin] - $gap - $width}]
        } else {
          set x [expr {[$box xMax] + $gap}]
        }
        lappend targets [list $x $y]
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal]} continue
          if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lassign [$load getAvgXY] found x y
          lappend targets [list $x $y]
        }
      } else {
        continue
      }

      # Diodes already on the net
      set diodes {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lappend diodes [$inst getLocation]
      }

      foreach target $targets {
        lassign $target x y
        set covered 0
        foreach location $diodes {
          lassign $location dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {$covered} continue

        while {[$block findInst macro_diode_$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm A] connect $net
        set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list $x $y]
        incr added
      }
    }
  }
  return $added
}
