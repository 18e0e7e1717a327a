# ============================================================================
# check_place.tcl    Constraint, macro and supply checks on a placement
# ============================================================================

set failures 0

read_db $::env(DB)
set block [ord::get_db_block]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

tee -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {STA-\d+.*(not found|matches nothing)} $line]} {
    puts "FAIL sdc: $line"
    incr failures
  }
}

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    puts "FAIL constrained: $line"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro: [$inst getName] leaves the die"
    incr failures
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts "FAIL macro: [$inst getName] is off the 5 nm grid"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro: [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
}

if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply: $net $message"
    incr failures
  }
}

if {$failures} {
  puts "check_place: $failures failures with [file tail $::env(SDC)]"
  exit 1
}
puts "check_place: clean with [file tail $::env(SDC)]"
