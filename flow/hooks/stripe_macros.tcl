# SRAM column on the west side of the stripe
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# One instance of the master whose path matches, or an error
# The netlist reader keeps the escapes of bus indexes in names, which the
# patterns leave out.
proc find_macro {block master pattern} {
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

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set bank0 [find_macro $block RM_IHPSG13_1P_512x64_c2_bm_bist $::env(STRIPE_BANK0)]
set bank1 [find_macro $block RM_IHPSG13_1P_512x64_c2_bm_bist $::env(STRIPE_BANK1)]
set feature [find_macro $block RM_IHPSG13_1P_256x64_c2_bm_bist $::env(STRIPE_FEATURE)]
set raw [find_macro $block RM_IHPSG13_1P_256x16_c2_bm_bist $::env(STRIPE_RAW)]
lassign [macro_size $bank0] bank_w bank_h
lassign [macro_size $feature] feature_w feature_h
lassign [macro_size $raw] raw_w raw_h
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]

# The pins are on the macro's south edge in R0. Both banks face the state
# channel between them, and the feature buffer faces the main area below.
set bank0_y [expr {$core_y1 - $bank_h}]
set bank1_y [expr {$bank0_y - $::env(STRIPE_STATE_CHANNEL) - $bank_h}]
set feature_y [expr {$bank1_y - $halo_y - $feature_h}]

place_macro -macro_name [$bank0 getName] -location [list $core_x0 $bank0_y] -orientation R0
place_macro -macro_name [$bank1 getName] -location [list $core_x0 $bank1_y] -orientation MX
place_macro -macro_name [$feature getName] -location [list $core_x0 $feature_y] -orientation R0
# place_macro moves a macro east onto the pin tracks, so the raw buffer
# starts one site pitch short of the east edge to stay inside the core.
set raw_x [expr {$core_x1 - $raw_w - 0.48}]
place_macro -macro_name [$raw getName] -location [list $raw_x [expr {$core_y1 - $raw_h}]] -orientation R0

foreach inst [list $bank0 $bank1 $feature $raw] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
