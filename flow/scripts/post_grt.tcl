# ============================================================================
# post_grt.tcl    Antenna diodes on the global route
# ============================================================================

# Diodes go in with a 20 % margin on the ratio, because detailed routing
# lengthens some nets beyond their guides and every repair after it costs
# another detailed route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
