# Static IR drop of one scan shift slot, at the stripe or the top level
# env: SHIFT_IR_LEVEL, _LEFS, _LIBS, _DEF, _SDC, _SPEF, _OUT; the top also _SLOT,
#   _SOURCES, _STRIPE_POWER and _STRIPE_DEF
# Runs in OpenROAD; exits 1 on a drop over the limit, a tap off its net's
# straps, or an input or result that can't be read.
set level $::env(SHIFT_IR_LEVEL)
set out $::env(SHIFT_IR_OUT)
set supply 1.2
set slot_ns 20.0
set toggle_per_cycle 0.5
set limits {stripe 0.6 top 1.0}
set limit [dict get $limits $level]
set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set failures 0

if {$level eq "top"} {
  set slot $::env(SHIFT_IR_SLOT)
  set item "slot$slot"
} else {
  set item "slots1-4"
}
set tag "$level $item"
file mkdir $out
set summary [open $out/$level[expr {$level eq "top" ? "_slot$slot" : ""}].txt w]

proc result {ok name detail} {
  if {!$ok} {
    incr ::failures
  }
  set line [format "%-5s shift-ir %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $::summary $line
}

proc note {text} {
  puts "      $text"
  puts $::summary "      $text"
}

proc give_up {detail} {
  result 0 $::tag $detail
  close $::summary
  exit 1
}

# Inputs
set inputs [concat $::env(SHIFT_IR_LEFS) $::env(SHIFT_IR_LIBS) \
  $::env(SHIFT_IR_DEF) $::env(SHIFT_IR_SDC) $::env(SHIFT_IR_SPEF)]
if {$level eq "top"} {
  lappend inputs $::env(SHIFT_IR_SOURCES) $::env(SHIFT_IR_STRIPE_POWER) $::env(SHIFT_IR_STRIPE_DEF)
}
foreach input $inputs {
  if {![file readable $input]} {
    give_up "no input $input"
  }
}

foreach lib $::env(SHIFT_IR_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SHIFT_IR_LEFS) {
  read_lef $lef
}
read_def $::env(SHIFT_IR_DEF)
read_sdc $::env(SHIFT_IR_SDC)
read_spef $::env(SHIFT_IR_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The abstract must be that of the stripe layout whose power is used.
if {$level eq "top"} {
  set stripe_def [open $::env(SHIFT_IR_STRIPE_DEF)]
  set die ""
  while {[gets $stripe_def line] >= 0 && $die eq ""} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  close $stripe_def
  set first [$block findInst u_stripe0]
  if {$first eq "NULL"} {
    give_up "no instance u_stripe0"
  }
  set abstract [$first getMaster]
  set size [list [$abstract getWidth] [$abstract getHeight]]
  if {$die ne $size} {
    give_up "stripe abstract is [lmap edge $size {expr {$edge / double($dbu)}}] um, the stripe layout [lmap edge $die {expr {$edge / double($dbu)}}] um"
  }
}

# Slot clocks
# The group's shift cycle is drawn within its 20 ns slot, which is the same
# activity per cycle at a 20 ns period. Other groups' clocks are stopped.
set slot_density [expr {$toggle_per_cycle / $slot_ns}]
set clock_density [expr {2.0 / $slot_ns}]
if {$level eq "stripe"} {
  create_clock -name clk -period $slot_ns -waveform [list 0 [expr {$slot_ns / 2}]] [get_ports clk]
  set active_clock clk
} else {
  for {set group 0} {$group < 5} {incr group} {
    set gate [get_pins u_scan_clocks.u_gate$group.u_cell/GCLK]
    if {$gate eq ""} {
      give_up "no shift clock gate u_scan_clocks.u_gate$group"
    }
    if {$group == $slot} {
      create_generated_clock -name shift_clk$group -source [get_ports sclk] -edges {1 2 3} $gate
      set active_gate $gate
    } else {
      delete_generated_clock [get_clocks shift_clk$group]
      set_case_analysis 0 $gate
    }
  }
  set active_clock shift_clk$slot
}

# Activity
# Random scan data: every scan flop of the group toggles with probability
# 0.5 per shift cycle, and the logic behind takes the propagated activity.
# This static timing does not carry case analysis into activities, so every
# pin that the case analysis holds is set constant here.
set scan_flops {}
set other_flops {}
set clocked {}
foreach cell [all_registers -clock $active_clock -cells] {
  dict set clocked [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    continue
  }
  if {[dict exists $clocked [get_full_name $cell]]} {
    lappend scan_flops $cell
  } else {
    lappend other_flops $cell
  }
}
if {[llength $scan_flops] == 0 && ($level eq "stripe" || $slot == 0)} {
  give_up "no scan flops on $active_clock"
}
if {$level eq "top" && $slot > 0} {
  set stripe_clock [get_pins u_stripe[expr {$slot - 1}]/clk]
  if {$stripe_clock eq "" || $active_clock ni [get_property [get_property $stripe_clock clocks] full_name]} {
    give_up "$active_clock does not reach u_stripe[expr {$slot - 1}]/clk"
  }
}
if {$level eq "stripe"} {
  # Data inputs are taken as switching in the slot too, which adds the
  # stripe's input buffers that really switch in the driving group's slot.
  set_power_activity -input -density $slot_density -duty 0.5
} else {
  set_power_activity -input -density 0.0 -duty 0.5
  set group_ports(0) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] in_valid in_data[*] out_ready tms tdi}
  for {set group 1} {$group < 5} {incr group} {
    set first [expr {4 * $group}]
    set group_ports($group) [lmap bit {0 1 2 3} {format "scan_in\[%d\]" [expr {$first + $bit}]}]
  }
  set_power_activity -input_ports [get_ports $group_ports($slot)] -density $slot_density -duty 0.5
  set_power_activity -pins $active_gate -density $clock_density -duty 0.5
}
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction==output"] \
  -density $slot_density -duty 0.5
if {[llength $other_flops] > 0} {
  set_power_activity -pins [get_pins -of_objects $other_flops -filter "direction==output"] \
    -density 0.0 -duty 0.5
}

set held(0) {}
set held(1) {}
foreach pin [get_pins -hierarchical *] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0" || $value eq "1"} {
    lappend held($value) $pin
  }
}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value eq "0" || $value eq "1"} {
    set_power_activity -input_ports $port -density 0.0 -duty $value
  }
}
foreach value {0 1} {
  if {[llength $held($value)] > 0} {
    set_power_activity -pins $held($value) -density 0.0 -duty $value
  }
}
note [format "%d scan flops on %s at %.2f transitions per %.0f ns, %d others still, %d pins held constant" \
  [llength $scan_flops] $active_clock $toggle_per_cycle $slot_ns [llength $other_flops] \
  [expr {[llength $held(0)] + [llength $held(1)]}]]

# Power at 1x
report_power > $out/$level[expr {$level eq "top" ? "_slot$slot" : ""}].power
set total 0.0
set leakage 0.0
set macro_power 0.0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching inst_leakage inst_total
  set total [expr {$total + $inst_total}]
  set leakage [expr {$leakage + $inst_leakage}]
  if {[string match RM_* [get_property $inst ref_name]]} {
    set macro_power [expr {$macro_power + $inst_total}]
  }
}
if {$level eq "top" && $slot > 0} {
  set sink $stripe_clock
} else {
  set sink [get_pins -of_objects [lindex $scan_flops 0] -filter "lib_pin_name==CLK"]
}
lassign [get_property $sink activity] sink_density sink_duty sink_origin
note [format "clock at %s: %.3g transitions per ns (%s)" [get_full_name $sink] [expr {$sink_density * 1e-9}] $sink_origin]
note [format "slot power %.3f mW, leakage %.4f mW, memories %.4f mW" \
  [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$macro_power * 1e3}]]

if {$level eq "stripe"} {
  set power_file [open $out/stripe_power.txt w]
  puts $power_file "slot_w $total"
  puts $power_file "leakage_w $leakage"
  close $power_file
} else {
  # The stripe's timing view has no power, so each stripe instance gets its
  # power from the stripe-level figure: the slot's for the active stripe,
  # leakage for the others.
  set power_file [open $::env(SHIFT_IR_STRIPE_POWER)]
  set stripe_power [dict create {*}[read $power_file]]
  close $power_file
  if {![dict exists $stripe_power slot_w] || ![dict exists $stripe_power leakage_w]} {
    give_up "no stripe power in $::env(SHIFT_IR_STRIPE_POWER)"
  }
  set stripes_power 0.0
  foreach stripe $stripes {
    if {[get_cells $stripe] eq ""} {
      give_up "no instance $stripe"
    }
    set power [expr {"u_stripe[expr {$slot - 1}]" eq $stripe ?
      [dict get $stripe_power slot_w] : [dict get $stripe_power leakage_w]}]
    set_pdnsim_inst_power -inst $stripe -power $power
    set stripes_power [expr {$stripes_power + $power}]
  }
  note [format "stripes %.3f mW (%s), top's own logic %.3f mW" [expr {$stripes_power * 1e3}] \
    [expr {$slot == 0 ? "all at leakage" : "u_stripe[expr {$slot - 1}] switching"}] [expr {$total * 1e3}]]
}

# Sources
# The analysis would move a source that misses the net's top layer onto the
# nearest node, so every tap is checked against the net's own straps first.
proc tap_on_strap {net layer x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set off_straps {VDD {} VSS {}}
if {$level eq "top"} {
  set sources_file [open $::env(SHIFT_IR_SOURCES)]
  foreach net {VDD VSS} {
    set vsrc($net) [open $out/slot${slot}_$net.vsrc w]
  }
  set tap_count {VDD 0 VSS 0}
  foreach line [split [read $sources_file] "\n"] {
    if {[llength $line] == 0} {
      continue
    }
    lassign $line net layer x y
    if {$net ni {VDD VSS} || [llength $line] != 4} {
      give_up "unreadable source line '$line'"
    }
    dict incr tap_count $net
    # a 1 um square, fed at the nodes of the top layer inside it
    puts $vsrc($net) "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply : 0.0}]"
    if {![tap_on_strap $net $layer $x $y]} {
      dict lappend off_straps $net "($layer $x $y)"
    }
  }
  close $sources_file
  foreach net {VDD VSS} {
    close $vsrc($net)
    if {[dict get $tap_count $net] == 0} {
      give_up "no $net sources in $::env(SHIFT_IR_SOURCES)"
    }
  }
}

# Static drop, each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set voltage_file $out/[string map {" " _} $tag]_$net.csv
  set arguments [list -net $net -voltage_file $voltage_file]
  if {$level eq "top"} {
    lappend arguments -vsrc $out/slot${slot}_$net.vsrc
  }
  # The redirection catches errors itself and returns their message.
  set message [with_output_to_variable report [list analyze_power_grid {*}$arguments]]
  puts $report
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $report -> worst] || ![file readable $voltage_file]} {
    result 0 "$tag $net" "no drop from the analysis: [string range $message 0 200]"
    continue
  }

  # The report rounds to three digits, so the terminals' voltages are read
  # too, those of the stripes for the drop at their pins.
  set pin_drops {}
  set terminals 0
  set csv [open $voltage_file]
  gets $csv
  foreach row [split [read $csv] "\n"] {
    set fields [split $row ,]
    if {[llength $fields] < 6} {
      continue
    }
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr terminals
    if {[lindex $fields 0] in $stripes} {
      dict set pin_drops [lindex $fields 0] [expr {100.0 * $drop / $supply}]
    }
  }
  close $csv
  if {$terminals == 0 || ($level eq "top" && [dict size $pin_drops] != [llength $stripes])} {
    result 0 "$tag $net" "voltage file has $terminals terminals and [dict size $pin_drops] of [llength $stripes] stripes"
    continue
  }

  set percent [expr {100.0 * $worst / $supply}]
  set ok [expr {$percent <= $limit}]
  set detail [format "%.3f%% (limit %.1f%% at 1x), %.2f mV" $percent $limit [expr {$worst * 1e3}]]
  set missed [dict get $off_straps $net]
  if {[llength $missed] > 0} {
    set ok 0
    append detail ", [llength $missed] sources on no $net strap: [join $missed {, }]"
  }
  result $ok "$tag $net" $detail
  if {[dict size $pin_drops] > 0} {
    note "$net at the stripe pins: [join [lmap {stripe drop} $pin_drops {format {%s %.3f%%} $stripe $drop}] {, }]"
  }
}

close $summary
exit [expr {$failures > 0}]
