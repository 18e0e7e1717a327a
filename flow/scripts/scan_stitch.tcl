# ============================================================================
# scan_stitch.tcl    Eight scan chains in placement order
# ============================================================================

# Nets that pre_place.tcl held from placement buffering
if {[info exists ::held_nets]} {
  unset_dont_touch $::held_nets
}

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 8
set band_height 40.0
set dbu         [$block getDefUnits]

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

# Source port and edge of a clock pin, through buffers, inverters and
# clock gates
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
    set cell [[[$driver getInst] getMaster] getName]
    switch -glob $cell {
      sg13g2_inv_*   { set input A; set inverted [expr {!$inverted}] }
      sg13g2_buf_*   { set input A }
      sg13g2_slgcp_* { set input CLK }
      sg13g2_lgcp_*  { set input CLK }
      default        { utl::error FLW 931 "scan_stitch: clock of [[$iterm getInst] getName] passes $cell" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  utl::error FLW 932 "scan_stitch: clock of [[$iterm getInst] getName] reaches no port"
}

# Net on an output pin, created when the pin is still open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lappend flops $inst
  set domain($inst) [clock_source [$inst findITerm CLK]]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A synchronizer first stage is stitched straight into its own second
# stage, which it already drives, so the first stage feeds nothing else
# and no chain can end on it. The second stage is found by connection,
# because Yosys names it after the output it drives (u_req_sync.q).
set second_of [dict create]
foreach inst $flops {
  if {![string match *stage1* [$inst getName]]} continue
  set loads {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set load [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || $load ni $flops} {
    utl::error FLW 933 "scan_stitch: [$inst getName] does not drive one scan flop alone"
  }
  dict set second_of $inst $load
}
set seconds [dict values $second_of]

set units {}
foreach inst $flops {
  if {$inst in $seconds} continue
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign $domain($inst) port edge
  lappend units [list $edge $port $x $y $members]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Falling-edge flops first, then each clock domain in turn, those with
# falling-edge flops and then the smallest first. Each domain runs in a
# serpentine over bands of 40 um from south to north, so a chain changes
# domain at most once per domain.
set size [dict create]
set has_fall [dict create]
foreach unit $units {
  lassign $unit edge port
  dict incr size $port [llength [lindex $unit 4]]
  if {$edge eq "fall"} {
    dict set has_fall $port 1
  }
}
set ranked {}
foreach port [dict keys $size] {
  lappend ranked [list [expr {[dict exists $has_fall $port] ? 0 : 1}] [dict get $size $port] $port]
}
set domain_rank [dict create]
set rank 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
  dict set domain_rank [lindex $entry 2] [incr rank]
}

set keyed {}
foreach unit $units {
  lassign $unit edge port x y members
  set band  [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  set group [expr {$edge eq "fall" ? 0 : [dict get $domain_rank $port]}]
  lappend keyed [list $group $band $along $unit]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set total [llength $flops]
set chain 0
set count 0
foreach entry $keyed {
  set unit [lindex $entry 3]
  if {$count >= round(($chain + 1) * double($total) / $chain_count) && $chain < $chain_count - 1} {
    incr chain
  }
  lappend members_of($chain) {*}[lindex $unit 4]
  incr count [llength [lindex $unit 4]]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %-28s %s" chain length lockups domains "head / tail"]

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set gate [$block findInst u_scan_out_and_$chain]
  if {$gate eq "NULL"} {
    utl::error FLW 934 "scan_stitch: instance u_scan_out_and_$chain not found"
  }

  # scan_in[i] reaches the A pin of its output gate in the RTL, through
  # the port buffer once placement has added it
  set tail_pin [$gate findITerm A]
  set previous_net [$tail_pin getNet]
  $tail_pin disconnect

  set previous ""
  set lockups 0
  set domains {}
  foreach inst $members_of($chain) {
    lassign $domain($inst) port edge
    if {$previous ne "" && $port ne [lindex $domain($previous) 0]} {

      # Lockup latch, open while the launching clock is low
      incr lockups
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set high  [odb::dbNet_create $block ${name}_high]
      set out   [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI]      connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D]       connect $previous_net
      [$latch findITerm GATE_N]  connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q]       connect $out
      foreach cell [list $latch $tie] {
        [$cell findITerm VDD] connect $vdd
        [$cell findITerm VSS] connect $vss
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net $out
    }
    if {[lindex $domains end] ne "$port/$edge"} {
      lappend domains $port/$edge
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst Q]
    set previous $inst
  }
  $tail_pin connect $previous_net

  set length [llength $members_of($chain)]
  lappend lengths $length
  puts $report [format "%-6s %7d %8d  %-28s %s / %s" $chain $length $lockups [join $domains " "] \
    [[lindex $members_of($chain) 0] getName] [$previous getName]]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $report "\n$total flops in $chain_count chains, $shortest to $longest flops a chain"
close $report

if {$longest - $shortest > 0.01 * $longest} {
  utl::error FLW 935 "scan_stitch: chains of $shortest to $longest flops differ by more than 1 %"
}
utl::info FLW 936 "scan_stitch: $total flops in $chain_count chains of $shortest to $longest"
