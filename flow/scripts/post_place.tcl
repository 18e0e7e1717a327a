# ============================================================================
# post_place.tcl    Supply connections of cells added in placement
# ============================================================================

# Port, repair and scan cells are created without supply connections
global_connect
