# Diodes at the stripes' edges, the keep-out beside the wide supply straps,
# then the route's layer reserve
# The router's own antenna repair left 21 top nets into the stripes over
# the ratio at sign-off (249 against 200 on Metal3), so each stripe input,
# and each gate that a stripe output drives, gets a diode of its own beside
# it before global routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

proc add_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "stripe_diode_[incr ::stripe_diode_count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::stripe_diode_count 0
set at_inputs 0
set at_sinks 0
foreach stripe [$block getInsts] {
  if {![[$stripe getMaster] isBlock] || [[$stripe getMaster] getName] ne "tnr_stripe"} {
    continue
  }
  set edge [[$stripe getBBox] yMin]
  foreach iterm [$stripe getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x [expr {$edge - 2 * $row_h}]
      incr at_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $block $diode_master $net $x $y
          incr at_sinks
        }
      }
    }
  }
}
if {$at_inputs == 0} {
  error "stripe diodes: no stripe inputs found"
}
puts "stripe diodes: $at_inputs at stripe inputs, $at_sinks at gates driven by stripes"
global_connect
detailed_placement
check_placement

source [file join [file dirname [info script]] strap_keepout.tcl]
source [file join [file dirname [info script]] .. hooks route_layers.tcl]
