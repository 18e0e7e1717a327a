# ============================================================================
# pre_place.tcl    Nets kept out of placement buffering, SRAM input diodes
# ============================================================================

# The buffering inside timing-driven global placement stops on the scan-mode
# net (RSZ-2008, wire step options empty) once peak list B stands upright.
# The net is held here and buffered by the repair after placement, since
# scan_stitch.tcl releases it.
set ::held_nets [get_nets -of_objects [get_pins {u_tap.scan_mode*/Q}]]
set_dont_touch $::held_nets
utl::info FLW 946 "pre_place: [llength $::held_nets] net held from placement buffering"

# Antenna diodes of the SRAM inputs take the free sites nearest to their
# pins before any cell is placed (macro_diodes.tcl)
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
lassign [rsp_macro_diodes [ord::get_db_block] inputs] diodes returned
global_connect
utl::info FLW 979 "pre_place: $diodes antenna diodes at SRAM inputs"
