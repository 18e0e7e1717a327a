# ============================================================================
# fastroute.tcl    Global-route layers and capacity
# ============================================================================

# Signals route on Metal2 to Metal5 only. TopMetal1 carries the grid, and
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity is reduced by 30 % on the cell-grid tracks to leave room for
# detailed routing.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
