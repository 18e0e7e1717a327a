# ============================================================================
# clock_procs.tcl    Clock arrival and pin register queries
# ============================================================================

# STA pin of an instance pin. The database escapes the brackets of bus
# names, and the timer's names carry no escapes.
proc ::sta_pin {inst pin} {
  return [get_pins [string map {\\ ""} "[$inst getName]/$pin"]]
}

proc ::late_arrival {inst pin} {
  return [get_property [::sta_pin $inst $pin] arrival_max_rise]
}

# Registers of a wrapper that drive its macro, through buffers
proc ::pin_registers {macro wrapper} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[string match $wrapper.* [$inst getName]]} {
          dict set found $inst 1
        }
        break
      }
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict keys $found]
}

proc ::mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
