# ============================================================================
# abstract.tcl    LEF abstract of the finished block
# ============================================================================

read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
