# ============================================================================
# pdn.tcl    Core and macro power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and top straps
# ----------------------------------------------------------------------------

# Block pins on TopMetal1. Nothing is drawn on TopMetal2, which belongs to
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 6.00 -pitch 75.60 -offset 18.90

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins, which
# the core grid never reaches. Metal5 straps at a 16 um pitch cross them,
# so that the short VDDARRAY! pins of the 64-row macros meet a VDD strap in
# either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 16.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Metal5 core straps
# ----------------------------------------------------------------------------

# pdngen takes horizontal Metal5 straps in one grid with the horizontal
# Metal1 rails as unconnected channels (PDN-0179). The straps are therefore
# a second grid, built by the flow's own pdngen call over the first one.
# Each strap lies on a rail of its own net (pitch of 22 rows, VSS 11 rows
# above VDD).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name straps -voltage_domains CORE

add_pdn_stripe  -grid straps -layer Metal5 -width 2.20 -pitch 83.16 -offset 2.68 -spacing 39.38

add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
