# ============================================================================
# mimetite_rsp_shift_enable.sdc    Scan enable exception of the shift mode
# ============================================================================

# Read after mimetite_rsp_shift.sdc. The falling-edge tdo flop at the head
# of chain 0 would take scan_en within 2 ns of its 18 ns budget. The scan
# protocol stops all three clocks for the cycles in which scan_en rises to
# enter shift and falls for capture, and keeps tck stopped through the
# capture cycle in which it rises again, so that flop first samples a new
# scan_en at the falling edge of the following cycle. The scan simulation
# asserts that tck never falls within 40 ns of a scan_en change.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_pins {u_tap.tdo_q*/SCE}] ;# tck stopped around each scan_en change
set_multicycle_path -hold  1 -from [get_ports scan_en] -to [get_pins {u_tap.tdo_q*/SCE}] ;# hold kept at the falling edge before
