# ============================================================================
# pre_grt.tcl    Global-route capacities and incremental-route overflow
# ============================================================================

source [file join [file dirname [info script]] route_capacity.tcl]

# The flow's incremental global routes after repair carry no
# -allow_congestion and stop on the overflow that the first route kept.
# They take the flag here, so that the stage ends with its overflow
# reported.
if {[info commands ::rsp_global_route] eq ""} {
  rename ::global_route ::rsp_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::rsp_global_route {*}$args]
  }
}
