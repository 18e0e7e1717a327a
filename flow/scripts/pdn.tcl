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

set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins, which
# the core grid never reaches. Metal5 straps at a 16 um pitch cross them,
# so that the short VDDARRAY! pins of the 64-row macros meet a VDD strap in
# either orientation.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -cells $sram_cells -orient {R0 R180 MX MY}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -pitch 16.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Turned macro grid
# ----------------------------------------------------------------------------

# In a macro turned by 90 degrees the supply pins are horizontal bars, which
# the Metal5 straps above would run along instead of crossing. Every bar
# gets a Metal5 strap of its own laid on it, held down by vias along its
# length and tied to each core TopMetal1 strap of its net that passes over
# the macro. The straps are read from the pins of one instance per master
# and orientation, relative to its outline.
set turned_width 2.20
set turned_grids {}
set turned_insts {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master ni $sram_cells || $orient ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  lappend turned_insts $inst
  set grid_name "sram_${orient}_${master}"
  if {$grid_name in $turned_grids} {
    continue
  }
  lappend turned_grids $grid_name

  define_pdn_grid -name $grid_name -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -cells $master -orient $orient

  # Bars by their span in y, one net each
  set macro_south [[$inst getBBox] yMin]
  set bars [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      set span [list [$box yMin] [$box yMax]]
      if {[dict exists $bars $span] && [dict get $bars $span] ne $net} {
        utl::error FLW 971 "pdn: $master in $orient has VDD and VSS bars at one height"
      }
      dict set bars $span $net
    }
  }

  # One strap per bar, centred on the 5 nm grid. The pitch is never used,
  # but pdngen requires one.
  foreach span [dict keys $bars] {
    lassign $span bar_south bar_north
    set centre [expr {5 * (($bar_south + $bar_north) / 10) - $macro_south}]
    set width  [expr {min($turned_width, [ord::dbu_to_microns [expr {$bar_north - $bar_south}]])}]
    add_pdn_stripe -grid $grid_name -layer Metal5 -width $width -pitch 10.00 \
      -offset [ord::dbu_to_microns $centre] -number_of_straps 1 -nets [dict get $bars $span]
  }

  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Turned macro ties
# ----------------------------------------------------------------------------

# The flow's own supply check is switched off, and pdngen leaves a strap
# without a TopMetal1 via in place. Every bar of a turned macro must sit
# under a TopMetal1 via of its net, which holds only where a core strap of
# each net crosses the macro.
if {$turned_insts ne {}} {
  set top_vias [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal1" && [[$via getBottomLayer] getName] eq "Metal5"} {
          dict lappend top_vias $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }

  foreach inst $turned_insts {
    set box [$inst getBBox]
    set loose 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$iterm getNet] getName]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer bar
        if {[$layer getName] ne "Metal4"} {
          continue
        }
        set tied 0
        foreach via [dict get $top_vias $net] {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$bar yMax] && $y1 > [$bar yMin]} {
            set tied 1
            break
          }
        }
        if {!$tied} {
          incr loose
        }
      }
    }
    if {$loose > 0} {
      utl::error FLW 972 "pdn: $loose supply bars of [$inst getName] ([$inst getOrient]) have no TopMetal1 via of their net"
    }
  }
}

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
