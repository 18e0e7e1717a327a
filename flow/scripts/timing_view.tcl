# ============================================================================
# timing_view.tcl    Liberty timing view of the block for one corner
# ============================================================================

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the chip level.
read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# The view is written from the function constraints without their driving
# cells, because write_timing_model would add the clock port's driver to
# every arc
set handle [open $::env(SDC)]
set lines [lmap line [split [read $handle] \n] {
  expr {[string match set_driving_cell* $line] ? "" : $line}
}]
close $handle
set view_sdc [file rootname $::env(OUT)].sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name mimetite_rsp_$::env(CORNER) -cell_name mimetite_rsp $::env(OUT)
