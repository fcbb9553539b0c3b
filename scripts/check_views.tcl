# A level's timing view against its own netlist and parasitics, one mode
# at one corner. The design side writes every port's worst setup and hold
# slack under the port budgets, counted from the mean clock arrival; the
# view side times the view in a wrapper under the same budgets, and fails
# where a port misses its budget or strays from the design by more than
# VIEWS_TOLERANCE ns.
# env: VIEWS_SIDE (design or view), VIEWS_LIBS, VIEWS_NETLIST, VIEWS_SPEF,
#      VIEWS_MODEL, VIEWS_SDC, VIEWS_CLOCK, VIEWS_INPUT_PCT, VIEWS_OUTPUT_PCT,
#      VIEWS_SLACKS, VIEWS_TOLERANCE, VIEWS_ITEM
set item $::env(VIEWS_ITEM)

proc fail {detail} {
  puts "FAIL  views $::item  $detail"
  exit 1
}

foreach file [concat $::env(VIEWS_LIBS) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
set netlist [read [open $::env(VIEWS_NETLIST)]]
if {![regexp {module\s+(\w+)\s*\(} $netlist -> design]} {
  fail "no module in $::env(VIEWS_NETLIST)"
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# design or wrapper
# The wrapper has the netlist's own ports and one instance of the view.
if {$::env(VIEWS_SIDE) eq "design"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
  read_spef $::env(VIEWS_SPEF)
} else {
  if {![file readable $::env(VIEWS_MODEL)] || ![file readable $::env(VIEWS_SLACKS)]} {
    fail "no view $::env(VIEWS_MODEL) or no design slacks $::env(VIEWS_SLACKS)"
  }
  read_liberty $::env(VIEWS_MODEL)
  set header [string range $netlist 0 [expr {[string first "\n wire " $netlist] - 1}]]
  set connections {}
  foreach {- name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $::env(VIEWS_SLACKS)].wrapper.v
  set out [open $wrapper w]
  regsub {module\s+\w+} $header "module ${design}_wrapper" header
  puts $out "$header\n $design view ([join $connections {, }]);\nendmodule"
  close $out
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# constraints
# The mode's own file, derates included: the view is written without them,
# so a parent derates its arcs as it does its cells.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks $::env(VIEWS_CLOCK)]
set period [get_property $clock period]
if {$::env(VIEWS_SIDE) eq "design"} {
  set arrival [mean_clock_arrival $::env(VIEWS_CLOCK)]
} else {
  set slacks [read [open $::env(VIEWS_SLACKS)]]
  if {![regexp -line {^arrival\s+(\S+)} $slacks -> arrival]} {
    fail "no clock arrival in $::env(VIEWS_SLACKS)"
  }
}

# budgets from the mean arrival, as in sign-off
set clock_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set input_max [expr {$arrival + $::env(VIEWS_INPUT_PCT) / 100.0 * $period}]
set output_max [expr {$::env(VIEWS_OUTPUT_PCT) / 100.0 * $period - $arrival}]
set_input_delay -clock $clock -max $input_max $inputs
set_input_delay -clock $clock -min $arrival $inputs
set_output_delay -clock $clock -max $output_max [all_outputs]
set_output_delay -clock $clock -min [expr {-$arrival}] [all_outputs]

# worst slack of each port, setup and hold
proc port_slack {port side} {
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $way $port -path_delay $side]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set figures {}
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  dict set figures $name [list [port_slack $port max] [port_slack $port min]]
}

if {$::env(VIEWS_SIDE) eq "design"} {
  set out [open $::env(VIEWS_SLACKS) w]
  puts $out "arrival $arrival"
  puts $out "period $period"
  dict for {name pair} $figures {
    puts $out "$name [lindex $pair 0] [lindex $pair 1]"
  }
  close $out
  puts "PASS  views $item  design slacks of [dict size $figures] ports, mean arrival [format %.3f $arrival] ns"
  exit 0
}

# comparison
set tolerance $::env(VIEWS_TOLERANCE)
set faults {}
set timed 0
set worst {}
set apart {0.0 ""}
foreach line [split $slacks \n] {
  if {[llength $line] != 3 || [lindex $line 0] in {arrival period}} {
    continue
  }
  lassign $line name design_setup design_hold
  if {![dict exists $figures $name]} {
    lappend faults "$name: no pin in the view"
    continue
  }
  lassign [dict get $figures $name] view_setup view_hold
  foreach side {setup hold} design_slack [list $design_setup $design_hold] view_slack [list $view_setup $view_hold] {
    if {$design_slack eq "" && $view_slack eq ""} {
      continue
    }
    if {$design_slack eq "" || $view_slack eq ""} {
      lappend faults "$name $side: timed in [expr {$design_slack eq "" ? "the view" : "the design"}] only"
      continue
    }
    incr timed
    set difference [expr {$view_slack - $design_slack}]
    if {abs($difference) > abs([lindex $apart 0])} {
      set apart [list $difference "$name $side"]
    }
    if {$worst eq "" || $view_slack < [lindex $worst 0]} {
      set worst [list $view_slack "$name $side"]
    }
    if {$view_slack < 0.0} {
      lappend faults [format "%s %s: misses its budget by %.3f ns in the view (design %.3f)" $name $side [expr {-$view_slack}] $design_slack]
    } elseif {abs($difference) > $tolerance} {
      lappend faults [format "%s %s: view %.3f ns, design %.3f ns" $name $side $view_slack $design_slack]
    }
  }
}
if {$timed == 0} {
  fail "no port timed in both"
}
puts [format "%-5s views %s  %d port checks, worst %.3f ns (%s), view and design at most %.3f ns apart (%s)" \
  [expr {[llength $faults] ? "FAIL" : "PASS"}] $item $timed [lindex $worst 0] [lindex $worst 1] \
  [expr {abs([lindex $apart 0])}] [lindex $apart 1]]
foreach fault [lrange $faults 0 19] {
  puts "      $fault"
}
exit [expr {[llength $faults] > 0}]
