# ============================================================================
# cell_count.tcl    Hierarchical synthesis for the per-unit cell count
# ============================================================================

yosys -import

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top mimetite_rsp {*}$::env(RTL_FILES)
hierarchy -check -top mimetite_rsp
source flow/scripts/synth_keep_regs.tcl

# Every rsp_ module keeps its boundary, so that cells can be counted by
# instance. Cross-boundary optimization is lost, which makes the count a
# little high against the flat netlist.
setattr -mod -set keep_hierarchy 1 rsp_*
synth -top mimetite_rsp -run :fine
synth -top mimetite_rsp -run fine:check

set lib [lindex $::env(SLOW_LIB_FILES) 0]
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

write_json $::env(JSON)
