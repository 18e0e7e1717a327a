# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets on a placed design
# ============================================================================

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0

proc pass {item text} {
  puts "PASS $item: $text"
}

proc fail {item text} {
  upvar #0 failures failures
  puts "FAIL $item: $text"
  incr failures
}

proc um {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Equal within the 5 nm manufacturing grid
proc same {a b} {
  return [expr {abs($a - $b) <= 5}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The placed design stands 2 points under the layout's 52%, since the
# clock tree, repair and hold buffers come later, and keeps the layout
# check's 5 points either way
set target    50.0
set band_low  45.0
set band_high 55.0

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), placed target %.0f %%, band %.0f to %.0f %%" \
  $utilization $cell_area $macro_area $core_area $target $band_low $band_high]
if {$utilization >= $band_low && $utilization <= $band_high} {
  pass utilization $text
} else {
  fail utilization $text
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set expected {
  u_mem_ch0a_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_mem_ch0a_odd.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_mem_ch1a_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_mem_ch1a_odd.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_mem_ch0b_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_mem_ch0b_odd.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_mem_ch1b_even.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_mem_ch1b_odd.u_macro  RM_IHPSG13_2P_256x32_c2_bm_bist MX
  u_mem_window.u_macro    RM_IHPSG13_1P_256x16_c2_bm_bist R0
  u_mem_peaks_a.u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  R0
  u_mem_peaks_b.u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  R270
  u_mem_targets.u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  MX
}

set missing 0
foreach {name master orient} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail macro "$name missing"
    incr missing
    continue
  }
  set box($name) [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master} {
    fail macro "$name is [[$inst getMaster] getName], not $master"
  }
  if {[$inst getOrient] ne $orient} {
    fail macro "$name is [$inst getOrient], not $orient"
  }
  if {[[$inst getBBox] xMin] % 5 || [[$inst getBBox] yMin] % 5} {
    fail macro "$name is off the 5 nm grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus]"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 12} {
  fail macro "$macro_count macros, not 12"
}
if {$missing} {
  puts "check_floorplan: $failures failures"
  exit 1
}

set row1w $box(u_mem_ch0a_even.u_macro)
set row1e $box(u_mem_ch0a_odd.u_macro)
set row2w $box(u_mem_ch1a_even.u_macro)
set row2e $box(u_mem_ch1a_odd.u_macro)
set row3w $box(u_mem_ch0b_even.u_macro)
set row3e $box(u_mem_ch0b_odd.u_macro)
set row4w $box(u_mem_ch1b_even.u_macro)
set row4e $box(u_mem_ch1b_odd.u_macro)

# Row 1 flush with the north and west core edges
if {[same [$row1w xMin] [$core xMin]] && [same [$row1w yMax] [$core yMax]]} {
  pass macro "row 1 flush with the north and west edges"
} else {
  fail macro "row 1 at [um [$row1w xMin]] [um [$row1w yMax]], not flush north-west"
}

# Banks of a row side by side, 20 um apart, rows aligned in x
set gap [expr {20 * $dbu}]
foreach {row west east} [list 1 $row1w $row1e 2 $row2w $row2e 3 $row3w $row3e 4 $row4w $row4e] {
  if {[same [$east xMin] [expr {[$west xMax] + $gap}]] && [same [$east yMin] [$west yMin]] \
      && [same [$west xMin] [$row1w xMin]]} {
    pass macro "row $row banks 20 um apart"
  } else {
    fail macro "row $row banks at [um [$west xMax]] and [um [$east xMin]]"
  }
}

# Row 3 10 um below row 2, bands about 290 um and the south strip
if {[same [$row3w yMax] [expr {[$row2w yMin] - 10 * $dbu}]]} {
  pass macro "row 3 10 um below row 2"
} else {
  fail macro "row 3 [um [expr {[$row2w yMin] - [$row3w yMax]}]] um below row 2"
}
foreach {band upper lower} [list A $row1w $row2w B $row3w $row4w] {
  set height [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]
  if {$height >= 270 && $height <= 310} {
    pass macro "band $band [format %.2f $height] um"
  } else {
    fail macro "band $band [format %.2f $height] um, not about 290"
  }
}
set strip [expr {double([$row4w yMin] - [$core yMin]) / $dbu}]
if {$strip >= 250} {
  pass macro "south strip [format %.2f $strip] um"
} else {
  fail macro "south strip [format %.2f $strip] um, under 250"
}

# East column
set peaks_a $box(u_mem_peaks_a.u_macro)
set peaks_b $box(u_mem_peaks_b.u_macro)
set targets $box(u_mem_targets.u_macro)
set window  $box(u_mem_window.u_macro)

if {[same [$peaks_a xMax] [$core xMax]] && [same [$peaks_a yMax] [$core yMax]]} {
  pass macro "peak list A flush with the north and east edges"
} else {
  fail macro "peak list A at [um [$peaks_a xMax]] [um [$peaks_a yMax]], not flush north-east"
}
set opening [expr {double([$peaks_a xMin] - [$row1e xMax]) / $dbu}]
if {$opening >= 49} {
  pass macro "opening to the east column [format %.2f $opening] um"
} else {
  fail macro "opening to the east column [format %.2f $opening] um"
}
# Peak list B upright against the east edge, spanning band B's height
if {[same [$peaks_b xMax] [$core xMax]] && [$peaks_b yMin] > [$targets yMax]
    && [$peaks_b yMin] < [$row4w yMax] && [$peaks_b yMax] > [$row3w yMin]} {
  pass macro "peak list B upright on the east edge, [um [$peaks_b yMin]] to [um [$peaks_b yMax]] um"
} else {
  fail macro "peak list B not upright on the east edge across band B"
}
if {[same [$targets xMax] [$core xMax]] && [$targets yMax] < [$row4w yMin]} {
  pass macro "target list at the south end of the east column"
} else {
  fail macro "target list not at the south end of the east column"
}
if {[$window yMax] <= [$row4w yMin] && [$window xMin] >= [$row4w xMin] && [$window xMax] <= [$row4e xMax]} {
  pass macro "window macro in the south strip under row 4"
} else {
  fail macro "window macro not under row 4"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {10 * $dbu}]
foreach {name master orient} $expected {
  set macro $box($name)
  set x1 [expr {max([$macro xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$macro yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$macro xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$macro yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
  if {$covered && !$intruders} {
    pass keepout "$name 10 um, clear"
  } else {
    fail keepout "$name blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_names {trst_n tck tms tdi tdo scan_en}
for {set i 0} {$i < 8} {incr i} {
  lappend west_names "scan_in\[$i\]" "scan_out\[$i\]"
}

set south {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin  [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$name in $west_names} {
    if {[$shape xMin] != [$die xMin] || $layer ne "Metal3" || [$shape yMax] > [$row4w yMin]} {
      fail pins "$name at [um [$shape xMin]] [um [$shape yMin]] on $layer, not west Metal3 in the south strip"
    }
    lappend west [list [$shape yMin] $name]
  } else {
    if {[$shape yMin] != [$die yMin] || $layer ne "Metal2"} {
      fail pins "$name at [um [$shape xMin]] [um [$shape yMin]] on $layer, not south Metal2"
    }
    lappend south [list [$shape xMin] $name]
  }
}

set west_order [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}]
if {$west_order eq $west_names} {
  pass pins "[llength $west] west pins in order"
} else {
  fail pins "west pins out of order"
}

set south_groups {
  apb_prdata apb_pready apb_pslverr irq apb_psel apb_penable apb_pwrite
  apb_paddr apb_pwdata pclk presetn clk rst_n smp_valid smp_tag smp_data
  tgt_ready tgt_valid tgt_data
}
set south_expected {}
foreach base $south_groups {
  set bits {}
  foreach entry $south {
    set name [lindex $entry 1]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  lappend south_expected {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set south_order [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
if {$south_order eq $south_expected && [llength $south_expected] == [llength $south]} {
  pass pins "[llength $south] south pins in the hub order"
} else {
  fail pins "south pins out of the hub order"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set handle [open $flow_dir/config.mk]
set config [read $handle]
close $handle
set handle [open $flow_dir/scripts/fastroute.tcl]
set fastroute [read $handle]
close $handle

if {[regexp -line {^export MIN_ROUTING_LAYER\s*=\s*Metal2\s*$} $config] \
    && [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $config] \
    && [regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5\s*$} $fastroute]} {
  pass layers "signal and clock routing on Metal2 to Metal5"
} else {
  fail layers "flow routing layers are not Metal2 to Metal5"
}

set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[string match -nocase *TopMetal2* [[$wire getBlockVia] getName]]} {
          incr top2
        }
      } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [[$net getWire] getShapes] {
        expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
      if {$layer in {TopMetal1 TopMetal2} && [$net getSigType] eq "SIGNAL"} {
        incr top2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
if {$top2 == 0} {
  pass layers "nothing on TopMetal2, no signal above Metal5"
} else {
  fail layers "$top2 shapes on TopMetal2 or signals above Metal5"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set pass_masters {sg13g2_buf_* sg13g2_dlygate*}

# Source port and active edge of a clock pin, through buffers, inverters
# and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [expr {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1} ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} break
    set net [[$inst findITerm $input] getNet]
  }
  return {}
}

# Scan successors of a net, through buffers and delay cells
proc scan_loads {net} {
  upvar #0 scan_masters scan_masters pass_masters pass_masters
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} continue
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$master in $scan_masters && $pin eq "SCD"} {
        lappend found $term
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found $term
      } elseif {[string match u_scan_out_and_* [$inst getName]] && $pin eq "A"} {
        lappend found $term
      } else {
        foreach pattern $pass_masters {
          if {[string match $pattern $master]} {
            lappend queue [[$inst findITerm X] getNet]
          }
        }
      }
    }
  }
  return $found
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr all_flops
  }
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end  "u_scan_out_and_$chain"
  set net [$port getNet]
  set flops {}
  set previous ""
  set latched 0
  set problems {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      break
    }
    set term [lindex $loads 0]
    set inst [$term getInst]
    if {[$inst getName] eq $end} break
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      lappend problems "[$inst getName] has no clock port"
    }
    if {[lindex $source 1] eq "fall" && $previous ne "" && [lindex [clock_source [$previous findITerm CLK]] 1] ne "fall"} {
      lappend problems "falling-edge [$inst getName] behind a rising-edge flop"
    }
    if {$previous ne ""} {
      set changed [expr {[lindex [clock_source [$previous findITerm CLK]] 0] ne [lindex $source 0]}]
      if {$changed && !$latched} {
        lappend problems "domain change without lockup at [$inst getName]"
      }
      if {[string match *stage1* [$previous getName]]} {
        set own [lsearch -exact [lmap t [[[$previous findITerm Q] getNet] getITerms] {$t getInst}] $inst]
        if {$own < 0} {
          lappend problems "first stage [$previous getName] feeds [$inst getName]"
        }
      }
    }
    lappend flops $inst
    set previous $inst
    set latched 0
    set net [[$inst findITerm Q] getNet]
    if {[llength $flops] > $all_flops} {
      lappend problems "loop"
      break
    }
  }
  if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
    lappend problems "ends on first stage [[lindex $flops end] getName]"
  }
  set length [llength $flops]
  lappend lengths $length
  incr stitched $length
  if {[llength $problems]} {
    fail scan "chain $chain: [join $problems {; }]"
  } else {
    pass scan "chain $chain: $length flops"
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 0 && $longest - $shortest <= 0.01 * $longest} {
  pass scan "chains within 1 % ($shortest to $longest)"
} else {
  fail scan "chains of $shortest to $longest flops"
}
if {$stitched == $all_flops} {
  pass scan "all $all_flops scan flops stitched"
} else {
  fail scan "$stitched of $all_flops scan flops stitched"
}

# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
