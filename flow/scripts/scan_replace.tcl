# ============================================================================
# scan_replace.tcl    Swap flip-flops for their scan twins
# ============================================================================

# Runs in the floorplan step, ahead of the power grid, so that the size
# of the scan flops is known to placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# TAP controller, its reset stage, instruction register and test-mode bits
# stay out of scan.
# Yosys may name a register after the output it drives (u_tap.scan_mode
# for u_tap.scan_mode_q), so the patterns stop at the stem.
set excluded {
  u_tap.state_q*
  u_tap.tap_reset_n*
  u_tap.ir_q*
  u_tap.scan_mode*
  u_tap.mbist_bit*
}

set gate [$block findInst u_scan_en_and]
if {$gate eq "NULL"} {
  utl::error FLW 911 "scan_replace: instance u_scan_en_and not found"
}
set scan_enable [[$gate findITerm X] getNet]

set swapped 0
set matched [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue

  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      dict incr matched $pattern
      set skip 1
    }
  }
  if {$skip} continue

  # swapMaster refuses a master with more pins, so the flop is rebuilt
  # under its own name with the same connections
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

foreach pattern $excluded {
  if {![dict exists $matched $pattern]} {
    utl::error FLW 913 "scan_replace: no flop matches $pattern"
  }
}
utl::info FLW 912 "scan_replace: $swapped flops swapped, [tcl::mathop::+ {*}[dict values $matched]] kept out of scan"
