# ============================================================================
# post_grt.tcl    Antenna diodes on the global route
# ============================================================================

# The flow's incremental repair route clears the global router's overflow
# allowance, and the router's own incremental round after diode insertion
# then stopped the stage on three gcells one track over (GRT-0232, runs 14
# and 16). The allowance is set again, as the main route has it.
grt::set_allow_congestion 1

# Diodes go in with a 20 % margin on the ratio, because detailed routing
# lengthens some nets beyond their guides and every repair after it costs
# another detailed route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# After the flow's repair rounds, a database written here read back
# without routes, and detailed routing stopped on it. An empty
# incremental round sets the routes again before the flow writes it.
global_route -start_incremental
global_route -end_incremental -allow_congestion
