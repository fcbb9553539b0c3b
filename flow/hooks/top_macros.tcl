# Top floorplan: four stripes in a row, the top's SRAMs under them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_instance {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Stripes 0 to 3 from west to east against the north edge, centred
set stripe0 [find_instance $block tnr_stripe u_stripe0]
set stripe_w [expr {[[$stripe0 getMaster] getWidth] / double($dbu)}]
set stripe_h [expr {[[$stripe0 getMaster] getHeight] / double($dbu)}]
set pitch [expr {$stripe_w + $::env(TOP_STRIPE_CHANNEL)}]
set row_w [expr {4 * $stripe_w + 3 * $::env(TOP_STRIPE_CHANNEL)}]
set row_x0 [expr {floor((($core_x0 + $core_x1 - $row_w) / 2.0) / 0.48) * 0.48}]
set stripe_y [expr {$core_y1 - $stripe_h}]
for {set s 0} {$s < 4} {incr s} {
  set inst [find_instance $block tnr_stripe u_stripe$s]
  place_fixed $inst [expr {$row_x0 + $s * $pitch}] $stripe_y R0
}

# SRAM pins are on the south edge in R0, so MX faces them north to the band
set offset [find_instance $block RM_IHPSG13_1P_512x64_c2_bm_bist $::env(TOP_OFFSET_SRAM)]
set weight [find_instance $block RM_IHPSG13_1P_256x64_c2_bm_bist $::env(TOP_WEIGHT_SRAM)]
set weight_w [expr {[[$weight getMaster] getWidth] / double($dbu)}]
place_fixed $offset $row_x0 $core_y0 MX
place_fixed $weight [expr {floor((($core_x0 + $core_x1 - $weight_w) / 2.0) / 0.48) * 0.48}] $core_y0 MX
