# Scan chains stitched by location after the first global placement
# The block is cut into vertical bands of equal flop count, one a chain.
# Each chain climbs the west half of its band and comes back down the east
# half in serpentine rows, so that it starts and ends by the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set row_pitch [expr {20.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count flops for $chain_count chains"
}

# Serpentine order through one half of a band, north or south
proc serpentine {flops row_pitch north} {
  set rows [dict create]
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $row_pitch)}]
    dict lappend rows $row $flop
  }
  set order {}
  set east 1
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$north} {
    set row_keys [lreverse $row_keys]
  }
  foreach row $row_keys {
    set row_flops [lsort -integer -index 1 [dict get $rows $row]]
    if {!$east} {
      set row_flops [lreverse $row_flops]
    }
    lappend order {*}$row_flops
    set east [expr {!$east}]
  }
  return $order
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$sink getMaster] getName]]} {
      set out [[$sink findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $row_pitch 1] \
                    [serpentine [lrange $band $half end] $row_pitch 0]]
  set insts {}
  foreach flop $order {
    lappend insts [lindex $flop 0]
  }

  # A synchronizer's first stage must not drive the scan output, nor a flop
  # that already drives an output port, so that the scan output has a net
  # of its own. The last flop that may end the chain moves to its end.
  set end [expr {[llength $insts] - 1}]
  set keep $end
  while {$keep >= 0 && ([string match $::env(SCAN_NOT_LAST) [[lindex $insts $keep] getName]] ||
                        [drives_port [lindex $insts $keep]])} {
    incr keep -1
  }
  if {$keep < 0} {
    error "scan: chain $chain has no flop that may end it"
  }
  if {$keep != $end} {
    set last_flop [lindex $insts $keep]
    set insts [lreplace $insts $keep $keep]
    lappend insts $last_flop
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
    puts $chains_file "$chain [$inst getName]"
  }

  # The scan output leaves its tie cell, and any buffer that synthesis put
  # between the tie and the port, for the last flop. A buffer left on the
  # old net would drive the port's name a second time in the netlist.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old_net ne "NULL"} {
    set iterms [$old_net getITerms]
    set next_net "NULL"
    if {[llength $iterms] == 1 && [llength [$old_net getBTerms]] == 0} {
      set inst [[lindex $iterms 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } elseif {$master in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set old_net $next_net
  }
  puts "scan: chain $chain has [llength $insts] flops, ends on [[lindex $insts end] getName]"
}
close $chains_file
