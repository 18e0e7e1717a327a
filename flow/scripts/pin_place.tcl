# ============================================================================
# pin_place.tcl    Block pins in the hub and tester order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Bits of a bus from bit 0, or the scalar port itself
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "pin_place: no port named $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# South edge, west to east
# ----------------------------------------------------------------------------

set south_groups {
  apb_prdata
  apb_pready apb_pslverr irq
  apb_psel apb_penable apb_pwrite
  apb_paddr
  apb_pwdata
  pclk presetn
  clk rst_n
  smp_valid smp_tag smp_data
  tgt_ready tgt_valid tgt_data
}

set south_pins {}
foreach base $south_groups {
  lappend south_pins {*}[port_bits $block $base]
}

# Metal2 pins on the 0.48 um track grid, spread over the die width with
# 20 um left free at each corner
set track_x   0.48
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set count     [llength $south_pins]
set pitch     [expr {floor(($die_width - 40.0) / ($count - 1) / $track_x) * $track_x}]
set first_x   [expr {round((($die_width - $pitch * ($count - 1)) / 2.0) / $track_x) * $track_x}]

set index 0
foreach name $south_pins {
  set x [expr {$first_x + $index * $pitch}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
    -pin_size {0.20 0.80} -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# West edge, south to north, inside the south strip
# ----------------------------------------------------------------------------

set west_pins {trst_n tck tms tdi tdo scan_en}
for {set i 0} {$i < 8} {incr i} {
  lappend west_pins "scan_in\[$i\]" "scan_out\[$i\]"
}

# Metal3 pins on the 0.42 um track grid, 10.08 um apart from 20.16 um up
set west_pitch 10.08
set first_y    20.16

set index 0
foreach name $west_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 902 "pin_place: no port named $name"
  }
  set y [expr {$first_y + $index * $west_pitch}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
    -pin_size {0.80 0.20} -force_to_die_boundary
  incr index
}

# Every port must have been placed by one of the two lists
set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 903 "pin_place: port [$bterm getName] has no place in the pin order"
  }
}
