# ============================================================================
# layout_defects.tcl    Doctored layout copy for the layout check self-test
# ============================================================================

read_db $::env(DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set vdd   [$block findNet VDD]
set vss   [$block findNet VSS]

proc area {master} {
  upvar #0 dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc add_cell {name x y} {
  upvar #0 block block delay delay vdd vdd vss vss
  set inst [odb::dbInst_create $block $delay $name]
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Hold buffers past both limits
# ----------------------------------------------------------------------------

# Delay cells under the hold repair naming, enough to pass 8% of the cell
# area and to lift utilization over 60%
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set needed [expr {max(0.10 * $cell_area, 0.60 * $core_area - $cell_area - $macro_area)}]
set count  [expr {int(ceil($needed / [area $delay]))}]

for {set index 0} {$index < $count} {incr index} {
  add_cell hold[expr {900000 + $index}] [$core xMin] [$core yMin]
}
puts "layout_defects: $count delay cells named hold900000 onwards"

# ----------------------------------------------------------------------------
# Late clock pins
# ----------------------------------------------------------------------------

# Eight delay cells in front of a clock pin, several nanoseconds in all
proc delay_chain {inst pin prefix} {
  upvar #0 block block
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < 8} {incr index} {
    set cell [add_cell ${prefix}_$index $x $y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_$index]
    [$cell findITerm X] connect $net
  }
  $iterm connect $net
}

# One register of the clk tree
set register ""
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 951 "layout_defects: no register in u_sequencer"
}
delay_chain $register CLK selftest_register_delay
puts "layout_defects: clock of [$register getName] delayed"

# A register of u_output (a flip-flop, not a clock gate) hung on the clk
# port net, off the tree
set register ""
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  utl::error FLW 952 "layout_defects: no register in u_output"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "layout_defects: [$register getName] clocked from the clk port"

# The window macro, whose clock then trails its pin registers
set macro [$block findInst u_mem_window.u_macro]
delay_chain $macro A_CLK selftest_macro_delay
puts "layout_defects: clock of u_mem_window.u_macro delayed"

# A register of butterfly A clocked from a tree net of butterfly B, which
# joins band A to band B across rows 2 and 3
set band_a ""
set band_b ""
set north -1
set south 1e12
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y > $north && [string match {u_fft.g_unit\\\[0\\\]*} [$inst getName]]} {
    set band_a $inst
    set north $y
  }
  if {$y < $south && [string match {u_fft.g_unit\\\[1\\\]*} [$inst getName]]} {
    set band_b $inst
    set south $y
  }
}
if {$band_a eq "" || $band_b eq ""} {
  utl::error FLW 953 "layout_defects: no butterfly registers found"
}
set clock_pin [$band_a findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$band_b findITerm CLK] getNet]
puts "layout_defects: [$band_a getName] clocked from butterfly B's tree"

# ----------------------------------------------------------------------------
# SRAM inputs without a diode beside them
# ----------------------------------------------------------------------------

# The diodes leave the net of the window macro's A_ADDR[0], and those of
# the target list's A_DIN[0] move 200 um south-west of their places
proc sram_net {name pin} {
  upvar #0 block block
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "layout_defects: no net on $name/$pin"
  }
  set diodes {}
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $other
    }
  }
  return $diodes
}
foreach iterm [sram_net u_mem_window.u_macro {A_ADDR[0]}] {
  $iterm disconnect
}
foreach iterm [sram_net u_mem_targets.u_macro {A_DIN[0]}] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - 200 * $dbu}] [expr {max([$core yMin], $y - 200 * $dbu)}]
}
puts "layout_defects: diodes taken from u_mem_window.u_macro/A_ADDR\[0\] and moved from u_mem_targets.u_macro/A_DIN\[0\]"

write_db $::env(OUT)
