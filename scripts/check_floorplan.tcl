# Stripe floorplan and scan against the targets of the floorplan document
# env: CHECK_LEFS, CHECK_DEF, CHECK_MAX_ROUTING_LAYER
# Runs in OpenROAD; exits 1 if any target is missed.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# Targets
# Utilization: the specification's 56%, and below 56.5% at placement and on
# the routed database
set utilization_target 56.0
set utilization_floor 54.0
set utilization_limit 56.5
set halo 10.0
set state_channel 70.0
set passage_least 250.0
set chain_count 4
set top_layer TopMetal1
set scan_excluded {*bist_en_q*}
set not_last {*.stage1*}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $utilization_floor && $utilization < $utilization_limit}] \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f, from %.1f to below %.1f" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_floor $utilization_limit]

# Macro roles, places and orientations
proc macro_of {macros master pattern} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  return {}
}
set roles {
  bank0 RM_IHPSG13_1P_512x64_c2_bm_bist u_state.g_bank?0?.* R0
  bank1 RM_IHPSG13_1P_512x64_c2_bm_bist u_state.g_bank?1?.* MX
  feature RM_IHPSG13_1P_256x64_c2_bm_bist u_feature.* R0
  raw RM_IHPSG13_1P_256x16_c2_bm_bist u_raw.* R0
}
set found 1
foreach {role master pattern orient} $roles {
  set inst [macro_of $macros $master $pattern]
  if {$inst eq {}} {
    result "macro $role" 0 "no $master matches $pattern"
    set found 0
    continue
  }
  set box($role) [$inst getBBox]
  result "orientation $role" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], target $orient"
  set status [$inst getPlacementStatus]
  result "fixed $role" [expr {$status in {FIRM LOCKED COVER}}] $status
}
result "macro count" [expr {[llength $macros] == 4}] "[llength $macros] macros"

if {$found} {
  set north [um [$core yMax]]
  set west [um [$core xMin]]
  set east [um [$core xMax]]
  set tolerance 1.0
  result "bank0 north-west" [expr {abs([um [$box(bank0) yMax]] - $north) < $tolerance && abs([um [$box(bank0) xMin]] - $west) < $tolerance}] \
    [format "at %.2f %.2f" [um [$box(bank0) xMin]] [um [$box(bank0) yMin]]]
  set channel [expr {[um [$box(bank0) yMin]] - [um [$box(bank1) yMax]]}]
  result "state channel" [expr {abs($channel - $state_channel) < $tolerance}] [format "%.2f um, target %.0f" $channel $state_channel]
  set column [expr {abs([um [$box(bank1) xMin]] - $west) < $tolerance && abs([um [$box(feature) xMin]] - $west) < $tolerance \
    && [$box(feature) yMax] <= [$box(bank1) yMin]}]
  result "west column" $column [format "bank1 at %.2f, feature at %.2f" [um [$box(bank1) yMin]] [um [$box(feature) yMin]]]
  result "raw north-east" [expr {abs([um [$box(raw) yMax]] - $north) < $tolerance && abs([um [$box(raw) xMax]] - $east) < $tolerance}] \
    [format "at %.2f %.2f" [um [$box(raw) xMin]] [um [$box(raw) yMin]]]
  set passage [expr {$east - max([um [$box(bank1) xMax]], [um [$box(feature) xMax]])}]
  result passage [expr {$passage >= $passage_least}] [format "%.1f um east of bank1 and feature, least %.0f" $passage $passage_least]
}

# Macros inside the core, apart from each other
set overlaps 0
set outside 0
foreach a $macros {
  set box_a [$a getBBox]
  if {[$box_a xMin] < [$core xMin] || [$box_a yMin] < [$core yMin] || [$box_a xMax] > [$core xMax] || [$box_a yMax] > [$core yMax]} {
    incr outside
  }
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin]
        && [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      incr overlaps
    }
  }
}
result "macros legal" [expr {$overlaps == 0 && $outside == 0}] "$outside outside the core, [expr {$overlaps / 2}] overlapping pairs"

# Keep-out around each macro
set intruders 0
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach inst $cells {
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box_m [$macro getBBox]
    if {[$cell_box xMax] > [$box_m xMin] - $margin && [$cell_box xMin] < [$box_m xMax] + $margin
        && [$cell_box yMax] > [$box_m yMin] - $margin && [$cell_box yMin] < [$box_m yMax] + $margin} {
      incr intruders
      if {$intruders <= 3} {
        puts "      [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
result keep-out [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Pins: signals on the south edge, supplies on the top layer
set wrong_side 0
set wrong_layer 0
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$supply} {
        if {[[$shape getTechLayer] getName] ne $top_layer} {
          incr wrong_layer
        }
      } else {
        if {$level > $top_level} {
          incr wrong_layer
        }
        if {[$shape yMin] != [$die yMin]} {
          incr wrong_side
          if {$wrong_side <= 3} {
            puts "      pin [$bterm getName] is not on the south edge"
          }
        }
      }
    }
  }
}
result "pin side" [expr {$wrong_side == 0}] "$wrong_side signal pin shapes off the south edge"
result "pin layers" [expr {$wrong_layer == 0}] "$wrong_layer pin shapes off their layers (supplies on $top_layer)"

# Grid and routing layers
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
result "grid layers" [expr {$above == 0}] "$above supply shapes above $top_layer"
result "routing layers" [expr {$::env(CHECK_MAX_ROUTING_LAYER) eq $top_layer}] "the flow routes up to $::env(CHECK_MAX_ROUTING_LAYER)"

# Scan chains, traced from each scan input through buffers
proc scan_sinks {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lassign [scan_sinks $out] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last {}
  set ended 0
  while {$length <= [llength $cells]} {
    lassign [scan_sinks $net] next ports
    if {[llength $next] != 1} {
      set ended [expr {[llength $next] == 0 && $ports eq [list "scan_out\[$chain\]"]}]
      break
    }
    set last [lindex $next 0]
    lappend on_chain [$last getName]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  result "chain $chain" [expr {$ended && $length > 0}] "$length flops, [expr {$ended ? {reaches} : {does not reach}}] scan_out\[$chain\]"
  if {$last ne {}} {
    set last_name [string map {\\ {}} [$last getName]]
    result "chain $chain end" [expr {![string match $not_last $last_name]}] "ends on $last_name"
  }
}
result "chain balance" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"

# Every scan flop on exactly one chain, the excluded flops on none
set on_chain [lsort $on_chain]
set unique [lsort -unique $on_chain]
set scan_flops 0
set plain_flops 0
set excluded_scanned 0
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {$excluded} {
      incr excluded_scanned
    }
  } elseif {[string match sg13g2_df* $master] && !$excluded} {
    incr plain_flops
  }
}
result "chains cover" [expr {[llength $unique] == $scan_flops && [llength $on_chain] == $scan_flops}] \
  "[llength $unique] of $scan_flops scan flops on the chains"
result "plain flops" [expr {$plain_flops == 0}] "$plain_flops plain flops outside the exclusions"
result "exclusions" [expr {$excluded_scanned == 0}] "$excluded_scanned excluded flops made scan flops"

puts "$failures targets missed"
exit [expr {$failures > 0}]
