# Channels between the stripes of a placed top against the floorplan document
# env: CHECK_LEFS, CHECK_DEF
# Runs in OpenROAD; exits 1 if a target is missed or the layout can't be read.
set channel_most 40.0
set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set tolerance 0.01
set failures 0

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s channels %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![file exists $::env(CHECK_DEF)]} {
  result layout 0 "no layout $::env(CHECK_DEF)"
  exit 1
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Stripe instances
set boxes {}
foreach stripe $stripes {
  set inst [$block findInst $stripe]
  if {$inst eq "NULL"} {
    result found 0 "no instance $stripe"
    exit 1
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    result placed 0 "$stripe is [$inst getPlacementStatus]"
    exit 1
  }
  lappend boxes [list $stripe [$inst getBBox]]
}

# West to east in index order, on one row
set by_x [lsort -integer -index 1 [lmap entry $boxes {list [lindex $entry 0] [[lindex $entry 1] xMin]}]]
set order [lmap entry $by_x {lindex $entry 0}]
result order [expr {$order eq $stripes}] "west to east: $order"

set south [lmap entry $boxes {um [[lindex $entry 1] yMin]}]
result row [expr {[tcl::mathfunc::max {*}$south] - [tcl::mathfunc::min {*}$south] < $tolerance}] \
  "south edges at [lmap y $south {format %.2f $y}] um"

# Gaps between neighbours, in placed order
set widest 0.0
for {set n 1} {$n < [llength $by_x]} {incr n} {
  set west [lindex $by_x [expr {$n - 1}] 0]
  set east [lindex $by_x $n 0]
  set gap [expr {[um [[[$block findInst $east] getBBox] xMin]] - [um [[[$block findInst $west] getBBox] xMax]]}]
  set widest [expr {max($widest, $gap)}]
  result "$west-$east" [expr {$gap >= 0.0 && $gap <= $channel_most + $tolerance}] \
    [format "%.2f um, at most %.0f" $gap $channel_most]
}

puts [format "%-5s channels widest %.2f um, %d targets missed" [expr {$failures ? "FAIL" : "PASS"}] $widest $failures]
exit [expr {$failures > 0}]
