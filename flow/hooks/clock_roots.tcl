# Clock roots on the die's centre line
# The cells that the clock port drives (the clock muxes, one for each
# stripe and one for the top) stand side by side in the first free row over
# the centre line, FIRM, so that every tree starts there.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set port [$block findBTerm $::env(TOP_CLOCK_PORT)]
if {$port eq "NULL"} {
  error "clock roots: no port $::env(TOP_CLOCK_PORT)"
}

set roots {}
set width 0
foreach iterm [[$port getNet] getITerms] {
  lappend roots [$iterm getInst]
  incr width [[[$iterm getInst] getMaster] getWidth]
}
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]

# Cells already held (the capture flops) keep their places
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held [$inst getBBox]
  }
}

set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set placed 0
foreach row $rows {
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set x0 [expr {[$box xMin] + (($centre - $width / 2 - [$box xMin]) / $site_w) * $site_w}]
  set x1 [expr {$x0 + $width}]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
    continue
  }
  set free 1
  foreach other $held {
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  set x $x0
  foreach inst $roots {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  set placed 1
  puts [format "clock roots: %d cells from x %.2f in row %s" [llength $roots] [expr {$x0 / double([$block getDbUnitsPerMicron])}] [$row getName]]
  break
}
if {!$placed} {
  error "clock roots: no free row over the centre line"
}
