# Top power grid: Metal1 rails and TopMetal1 straps for the top's own cells,
# TopMetal2 straps east-west over the whole die, which join the stripes'
# TopMetal1 supply pins and carry the edge straps that are the feed points

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -pitch 100.0 -offset 90.0

# Edge straps at the feed points: VDD 20 um and VSS 40 um from the south
# edge, VSS 40 um and VDD 20 um from the north edge. A strap that comes
# within a few um of a grid strap is dropped, so the die height must keep
# the north pair clear of the grid (at 1,650 um the north VSS strap went).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -nets VDD \
  -offset [expr {20.0 - 2.5 - $core_y0}] -pitch [expr {$die_y1 - 40.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -nets VSS \
  -offset [expr {40.0 - 2.5 - $core_y0}] -pitch [expr {$die_y1 - 80.0}]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Stripes: their TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -name stripes -macro -cells {tnr_stripe} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid stripes -layers {TopMetal1 TopMetal2}
