# Separation of the five shift clocks at the registers of tnr_top and its
# stripes, in shift mode at one corner
# env: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_STRIPE_NETLIST, FLAT_TOP_SPEF, FLAT_STRIPE_SPEF,
#      SHIFT_SDC (read in order), SHIFT_CORNER, SHIFT_REPORT
# Exits 1 if adjacent groups come closer than the limit, a register is in no
# group or in two, or an input can't be read.
set started [clock seconds]
set least 16.0
set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set groups {top u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set corner $::env(SHIFT_CORNER)
set failures 0

# The ring that divides SCLK and the slot marker run on SCLK itself, ahead
# of the gates that make the shift clocks, so they belong to no group.
set on_sclk {^u_scan_clocks\.(ring\[[0-4]\]|scan_phase)($|\$_)}
set on_sclk_count 6

proc result {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-5s shift-clocks %s %-6s %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $name $detail]
}

proc fail {detail} {
  result run 0 $detail
  exit 1
}

set sdc_files $::env(SHIFT_SDC)
source [file join [file dirname [info script]] flat_design.tcl]

# constraints
set clock_tree_built 1
foreach sdc $::env(SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
for {set group 0} {$group < 5} {incr group} {
  if {[llength [get_clocks -quiet shift_clk$group]] != 1} {
    fail "no clock shift_clk$group"
  }
}
set period [get_property [get_clocks shift_clk0] period]

# Arrival of each clock's rising edge at a pin, early and late, derates
# included; {clock {early late}}. An inverted pin shows the rise as a fall.
proc rise_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    set early {}
    set late {}
    foreach {value side} [list $rise_early early $rise_late late $fall_early early $fall_late late] {
      if {[string is double -strict $value]} {
        lappend $side $value
      }
    }
    if {[llength $early] && [llength $late]} {
      dict set found $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return $found
}

# registers by group
# Memories are held idle in shift and are not in the chains, so they are
# listed but their edges are not judged.
for {set group 0} {$group < 5} {incr group} {
  set count($group) 0
  set memories($group) 0
  set early($group) {}
  set late($group) {}
}
set sclk_registers {}
set misplaced {}
set unclocked {}
set doubled {}
set total 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  set memory [get_property [get_property $inst liberty_cell] is_memory]
  set expected [lsearch -exact $groups [regexp -inline {^u_stripe[0-9]+} $name]]
  if {$expected < 0} {
    set expected 0
  }
  set arrivals [rise_arrivals $pin]
  set shift_clocks [lsearch -all -inline -regexp [dict keys $arrivals] {^shift_clk[0-4]$}]
  if {[regexp $on_sclk $inst_name]} {
    if {[llength $shift_clocks] || ![dict exists $arrivals sclk]} {
      lappend misplaced "$name ([join [dict keys $arrivals] {, }])"
    } else {
      lappend sclk_registers $name
    }
    continue
  }
  if {[llength $shift_clocks] == 0} {
    lappend unclocked "$name ([join [dict keys $arrivals] {, }])"
    continue
  }
  if {[llength $shift_clocks] > 1} {
    lappend doubled "$name ([join $shift_clocks {, }])"
    continue
  }
  if {$shift_clocks ne "shift_clk$expected"} {
    lappend misplaced "$name ($shift_clocks, expected shift_clk$expected)"
    continue
  }
  lassign [dict get $arrivals $shift_clocks] pin_early pin_late
  if {$memory} {
    incr memories($expected)
    lappend memory_early($expected) $pin_early
    lappend memory_late($expected) $pin_late
    continue
  }
  incr count($expected)
  incr total
  lappend early($expected) [list $pin_early $name]
  lappend late($expected) [list $pin_late $name]
}

# groups
set report [open $::env(SHIFT_REPORT) w]
for {set group 0} {$group < 5} {incr group} {
  if {$count($group) == 0} {
    result group$group 0 "no registers on shift_clk$group in [lindex $groups $group]"
    continue
  }
  set early($group) [lsort -real -index 0 $early($group)]
  set late($group) [lsort -real -decreasing -index 0 $late($group)]
  set first($group) [lindex $early($group) 0 0]
  set last($group) [lindex $late($group) 0 0]
  set detail [format "arrival %.3f to %.3f ns, %d registers in %s" $first($group) $last($group) $count($group) [lindex $groups $group]]
  if {$memories($group)} {
    append detail [format ", %d memories at %.3f to %.3f ns not judged" $memories($group) \
      [tcl::mathfunc::min {*}$memory_early($group)] [tcl::mathfunc::max {*}$memory_late($group)]]
  }
  puts "      group $group $detail"
  puts $report "group $group (shift_clk$group) $detail"
  foreach entry [lrange $early($group) 0 4] {
    puts $report [format "  earliest %.4f %s" {*}$entry]
  }
  foreach entry [lrange $late($group) 0 4] {
    puts $report [format "  latest   %.4f %s" {*}$entry]
  }
}
close $report

# registers outside the groups
result sclk [expr {[llength $sclk_registers] == $on_sclk_count}] \
  "[llength $sclk_registers] registers of the ring and marker on sclk alone, $on_sclk_count expected"
set stray [expr {[llength $unclocked] + [llength $doubled] + [llength $misplaced]}]
result groups [expr {$stray == 0}] \
  "$total registers each in exactly one group; [llength $unclocked] on no shift clock, [llength $doubled] on two or more, [llength $misplaced] in the wrong group"
foreach entry [lrange [concat $unclocked $doubled $misplaced] 0 9] {
  puts "      $entry"
}

# adjacent pairs
# Separation is the earliest arrival of the later group less the latest of
# the earlier one. The arrivals hold each clock's own edge, and group 0
# comes back one period after group 4.
set least_seen {}
for {set group 0} {$group < 5} {incr group} {
  set next [expr {($group + 1) % 5}]
  set name "$group-$next"
  if {![info exists last($group)] || ![info exists first($next)]} {
    result $name 0 "no registers to measure"
    continue
  }
  set separation [expr {$first($next) + ($next == 0 ? $period : 0.0) - $last($group)}]
  if {$least_seen eq "" || $separation < [lindex $least_seen 0]} {
    set least_seen [list $separation $name]
  }
  result $name [expr {$separation >= $least}] [format "%.3f ns apart, at least %.1f (latest %s, earliest %s)" \
    $separation $least [lindex $late($group) 0 1] [lindex $early($next) 0 1]]
}

if {$least_seen eq ""} {
  fail "no pair measured"
}
result all [expr {$failures == 0}] [format "least separation %.3f ns (%s), %d checks failed, %d s" \
  {*}$least_seen $failures [expr {[clock seconds] - $started}]]
exit [expr {$failures > 0}]
