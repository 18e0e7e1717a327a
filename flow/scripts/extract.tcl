# ============================================================================
# extract.tcl    Parasitics of the routed block per corner
# ============================================================================

read_db $::env(DB)

# Cut resistances (ohm) as the sign-off extraction sets them, since the
# kit's technology LEF gives none
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's rules give one nominal set. The slow corner takes 12 % more
# capacitance and the fast corner 12 % less, with resistance unchanged,
# as in the sign-off extraction.
write_spef $::env(OUT)_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUT)_slow.spef
set scale [expr {0.88 / 1.12}]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(OUT)_fast.spef
