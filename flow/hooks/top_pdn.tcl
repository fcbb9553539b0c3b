# Top power grid: Metal1 rails and TopMetal1 straps for the top's own cells,
# and wide TopMetal2 straps east-west over the whole die, which join the
# stripes' TopMetal1 supply pins and carry the feed points

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins

# TopMetal1 links beside the stripes. TopMetal1 is the only north-south
# layer, and the band's straps stop at the stripes, so the current from the
# two south feeds reaches the stripes through these links alone: with one
# 2.2 um strap a net in each channel, VDD dropped 1.0% (run T17). A VDD and
# a VSS link stand in the middle of each channel and at the same place in
# the west and east margins, at the stripe pitch. Rows, and so straps, end
# 10 um from the stripes, which leaves 10 um for the pair.
set stripe0 [$block findInst u_stripe0]
set stripe_x0 [expr {[[$stripe0 getBBox] xMin] / double($dbu)}]
set stripe_pitch [expr {[[$stripe0 getMaster] getWidth] / double($dbu) + $::env(TOP_STRIPE_CHANNEL)}]
set link_width 3.8
set link_gap 2.0
set link_centre [expr {$stripe_x0 - ($::env(TOP_STRIPE_CHANNEL) + $link_width + $link_gap) / 2.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $link_width -spacing $link_gap -starts_with POWER \
  -pitch $stripe_pitch -offset [expr {$link_centre - $core_x0}]

# TopMetal1 straps for the band's cells, 16 pairs a stripe pitch, placed so
# that in every channel the VDD strap lies inside the VDD link and the VSS
# strap falls under a stripe, where it is cut
set band_pitch [expr {$stripe_pitch / 16.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $band_pitch -starts_with POWER \
  -offset [expr {$link_centre - $core_x0}]

# TopMetal2: a VDD and a VSS strap every 100 um, the first VDD 20 um and the
# first VSS 70 um from the south edge. The feed points are single points on
# the straps nearest the edges, so the straps are 28 um wide: at 5 um the
# current spreading from each point along its strap made most of the drop
# (1.4% at the workload's power, run T9).
add_pdn_stripe -grid top -layer TopMetal2 -width 28.0 -pitch 100.0 -nets VDD -offset [expr {20.0 - $core_y0}]
add_pdn_stripe -grid top -layer TopMetal2 -width 28.0 -pitch 100.0 -nets VSS -offset [expr {70.0 - $core_y0}]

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
