# SRAM capture flops beside their data pins
# Read data leaves an SRAM late in the cycle, so each flop whose D is driven
# by an A_DOUT pin, directly or through one buffer, is put on the first rows
# outside the pin's edge before global placement, legal as placed. The
# flops stay FIRM from here on, because the band by the top's SRAMs is
# crowded and a legalizer free to move them took some of them 230 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Liberty property of an instance's cell (one corner is enough)
proc cell_is {inst property} {
  return [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] $property]
}

# Flops (and buffers between) fed by one data net
proc capture_cells {net driver} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_is $inst is_sequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend cells $inst
    } elseif {[cell_is $inst is_buffer]} {
      set output [$inst getFirstOutput]
      foreach sink [[$output getNet] getITerms] {
        set flop [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [cell_is $flop is_sequential]} {
          lappend cells $inst $flop
        }
      }
    }
  }
  return $cells
}

# Rows by height, each a list of segments
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set level_heights [lsort -integer [dict keys $levels]]
set site_w [lindex [dict get $levels [lindex $level_heights 0]] 0 3]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

set placed_total 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [$macro findITerm "A_DOUT\[0\]"] eq "NULL"} {
    continue
  }
  set box [$macro getBBox]

  # Data pins and their flops, west to east
  set items {}
  set side ""
  set missing 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_side [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? "north" : "south"}]
    if {$side ne "" && $pin_side ne $side} {
      error "capture: data pins of [$macro getName] on two edges"
    }
    set side $pin_side
    set cells [capture_cells [$iterm getNet] $iterm]
    if {$cells eq ""} {
      incr missing
    }
    foreach inst $cells {
      lappend items [list $pin_x $inst]
    }
  }
  set items [lsort -integer -index 0 $items]

  # The first three rows outside the pin edge that run along the macro,
  # nearest first (rows in the halo stop at the macro's side)
  set along {}
  foreach y $level_heights {
    foreach segment [dict get $levels $y] {
      if {[lindex $segment 0] < [$box xMax] && [lindex $segment 1] > [$box xMin]} {
        lappend along $y
        break
      }
    }
  }
  if {$side eq "north"} {
    set heights [lrange [lmap y $along {if {$y < [$box yMax]} continue; set y}] 0 2]
    set edge [$box yMax]
  } else {
    set heights [lrange [lreverse [lmap y $along {if {$y + $row_h > [$box yMin]} continue; set y}]] 0 2]
    set edge [$box yMin]
  }
  if {[llength $heights] == 0} {
    error "capture: no rows $side of [$macro getName]"
  }
  set ends [dict create]
  foreach y $heights {
    dict set ends $y -1
  }

  # Each cell goes where it lands nearest its pin, past the cells already
  # on that row
  set worst 0.0
  foreach item $items {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y $heights {
      set distance_y [expr {$side eq "north" ? $y - $edge : $edge - $y - $row_h}]
      foreach segment [dict get $levels $y] {
        lassign $segment x0 x1 orient
        set x [expr {max($pin_x - $width / 2, [dict get $ends $y], $x0)}]
        set x [expr {$x0 + (($x - $x0 + $site_w - 1) / $site_w) * $site_w}]
        if {$x + $width > $x1} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
    }
    if {$best eq ""} {
      error "capture: no room for [$inst getName] by [$macro getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set ends $y [expr {$x + $width}]
    set worst [expr {max($worst, $cost / double($dbu))}]
    incr placed_total
  }
  puts [format "capture: %s, %d cells %s of the macro, %d bits unread, farthest %.1f um from its pin" \
    [$macro getName] [llength $items] $side $missing $worst]
}
if {$placed_total == 0} {
  error "capture: no SRAM capture flops found"
}
