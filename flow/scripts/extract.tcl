# ============================================================================
# extract.tcl    Parasitics of the routed block per corner
# ============================================================================

read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's rules give one nominal set. The slow corner takes 11 % more
# resistance and capacitance and the fast corner 11 % less, as sign-off
# does with its maximum and minimum RC.
write_spef $::env(OUT)_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(OUT)_slow.spef
set scale [expr {0.89 / 1.11}]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(OUT)_fast.spef
