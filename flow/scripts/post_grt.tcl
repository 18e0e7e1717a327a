# ============================================================================
# post_grt.tcl    Routes kept in the global-route database
# ============================================================================

# Diodes are no longer inserted here. The router's incremental round inside
# repair_antennas stopped the stage on three gcells one track over
# (GRT-0232, runs 14 and 16), even with the overflow allowance set again.
# The flow repairs antennas after detailed routing instead.

# After the flow's repair rounds, a database written here read back
# without routes, and detailed routing stopped on it. An empty
# incremental round sets the routes again before the flow writes it.
global_route -start_incremental
global_route -end_incremental -allow_congestion
