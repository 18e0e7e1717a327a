# ============================================================================
# pre_cts.tcl    Macro clock pins held back from the tree
# ============================================================================

# The tree builder would balance the macro clock pins with the registers.
# They are taken off their net here and hung on the built tree about
# 0.7 ns early by post_cts.tcl, in the same session.
set ::macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *CLK $pin] || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

utl::info FLW 941 "pre_cts: [llength $::macro_clock_pins] macro clock pins held back from the tree"
