# ECO round on a routed database
# env: ODB_IN, ODB_OUT, SDC_FILE, LIBS_SLOW, LIBS_FAST, SETRC, SPEF_SLOW, SPEF_FAST,
#      FILL_CELLS, SLEW_MARGIN, CAP_MARGIN, SETUP_MARGIN, HOLD_MARGIN, THREADS, REPORT_DIR

# Libraries and database
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)

# Parasitics: sign-off's extraction where it is newer than the layout
set spef_source "estimate"
if {[file exists $::env(SPEF_SLOW)] && [file exists $::env(SPEF_FAST)]
    && [file mtime $::env(SPEF_SLOW)] >= [file mtime $::env(ODB_IN)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set spef_source $::env(SPEF_SLOW)
} else {
  estimate_parasitics -global_routing
}
puts "eco: parasitics from $spef_source"

proc summary {label} {
  puts [format "eco %s: slow setup wns %.3f tns %.3f, fast hold wns %.3f, slew %d, cap %d, fanout %d" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Before
summary before
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3

# Long nets with slow edges, their routed length against the span of
# their pins
proc report_net_length {net {least 0.0}} {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  set box [$net getTermBBox]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne ""} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  if {$slew < $least} {
    return $slew
  }
  puts [format "eco net %s: %d pins, routed %.1f um, pins span %.1f x %.1f um, slew %.3f ns" [$net getName] \
    [llength [$net getITerms]] $length [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}] $slew]
  return $slew
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $wire ne "NULL" && [$wire getLength] > 400000} {
    report_net_length $net 1.0
  }
}

# Cells as they stand, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Block inputs that are still over their limit get a buffer of their own
# between them. The ECO's route may take an untouched neighbour net around
# the SRAM column (a BIST address net grew from 530 to 2,060 um), and repair
# on the extracted parasitics then leaves the macro pins alone.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set macro_pins [string map {\\ {}} [$iterm getName /]] $iterm
      }
    }
  }
}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slow_macro_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] && [dict exists $macro_pins $name]} {
    set iterm [dict get $macro_pins $name]
    dict lappend slow_macro_nets [[$iterm getNet] getName] $iterm
  }
}
dict for {net_name iterms} $slow_macro_nets {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [lsort -unique $iterms] {
    lappend pins [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} [$iterm getName /]]]]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::env(MACRO_PIN_BUFFER) -load_pins $pins -buffer_name macro_pin_buf \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]]
  puts "eco: buffer at $count block pins of $net_name"
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
set cells_changed 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr cells_changed
  } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr cells_changed
  }
}
set wires_destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_destroyed
  }
}
puts "eco: $cells_changed cells new or resized, [dict size $touched] nets touched, $wires_destroyed wires removed"

# Reroute
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
if {[check_antennas]} {
  repair_antennas
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the round is read from the flow's extraction of the new
# route, since estimates overstate the SRAM pins' slew
write_db $::env(ODB_OUT)
