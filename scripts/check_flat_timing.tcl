# Flat timing of tnr_top with its four stripes, one mode at one corner
# env: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_STRIPE_NETLIST, FLAT_TOP_SPEF, FLAT_STRIPE_SPEF,
#      FLAT_SDC (read in order), FLAT_MODE, FLAT_CORNER, FLAT_REPORT
# Exits 1 on a negative setup or hold slack, an unclocked register, an
# unconstrained endpoint or an input that can't be read. Port budgets count
# from the top's own registers, as in the top's sign-off.
set started [clock seconds]
set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set item $::env(FLAT_MODE)/$::env(FLAT_CORNER)

proc fail {detail} {
  puts "FAIL  flat-timing $::item  $detail"
  exit 1
}

set sdc_files $::env(FLAT_SDC)
source [file join [file dirname [info script]] flat_design.tcl]

# port reference
# The top's sign-off sees each stripe as a block, so its port budgets count
# from the mean clock arrival at the top's own registers. Every SDC sources
# the arrival procedure afresh, so its sinks are narrowed to those registers
# after each source. A clock that reaches no register of the top (shift_clk1
# to 4) then gets no reference pin, as in that sign-off.
proc top_register {pin} {
  return [expr {![string match u_stripe*/* [get_full_name $pin]]}]
}

set narrowed 0
proc narrow_sinks {command code result op} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} {
    return
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    fail "the arrival procedure [lindex $command end] has no sinks to narrow"
  }
  catch {rename ::clock_arrival::all_sinks {}}
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [all_sinks $clock] {
      set own [dict filter $pins script {pin latency} {top_register $pin}]
      if {[dict size $own] > 0} {
        dict set found $corner $own
      }
    }
    return $found
  }
  incr ::narrowed
}
trace add execution source leave narrow_sinks

# constraints
# The port budgets count from the tree's mean arrival only once the tree
# is marked as built.
set clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$narrowed == 0} {
  fail "no SDC sourced the arrival procedure, so the port reference is not the top's"
}

# Mean arrival over the top's registers and over all, and the reference pin
proc mean_of {sinks} {
  if {[dict size $sinks] == 0} {
    return ""
  }
  return [::clock_arrival::mean [lindex [dict values $sinks] 0]]
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set own [::clock_arrival::sinks $name]
  set all [::clock_arrival::all_sinks $name]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    set reference "the clock's edge"
  } else {
    set pin [lindex $words $at+1]
    set reference [format "%s at %.3f ns" [get_full_name $pin] [dict get [lindex [dict values $own] 0] $pin]]
  }
  set top_mean [mean_of $own]
  set all_mean [mean_of $all]
  lappend references [format "%-10s top's mean %s, all registers' mean %s, reference %s" $name \
    [expr {$top_mean eq "" ? "none" : [format %.3f $top_mean]}] \
    [expr {$all_mean eq "" ? "none" : [format %.3f $all_mean]}] $reference]
}

# Worst slack of the paths from input ports and to output ports
proc port_slack {side direction} {
  if {$direction eq "in"} {
    set ports [all_inputs -no_clocks]
    set paths [find_timing_paths -from $ports -path_delay $side -sort_by_slack -group_path_count 1]
  } else {
    set ports [all_outputs]
    set paths [find_timing_paths -to $ports -path_delay $side -sort_by_slack -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# clocks and constraints
set unclocked 0
set unconstrained 0
set listed {}
with_output_to_variable setup_text {check_setup -verbose -no_clock -unconstrained_endpoints}
foreach line [split $setup_text \n] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    incr unclocked $count
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    incr unconstrained $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  } else {
    fail "unread check_setup line: $line"
  }
}

# Where a path starts and ends: the top, one stripe, or across the boundary
proc block_of {pin} {
  if {[regexp {^(u_stripe[0-9]+)/} $pin -> stripe]} {
    return $stripe
  }
  return top
}

proc place_of {start end} {
  set from [block_of $start]
  set to [block_of $end]
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "stripe"}]
  }
  return boundary
}

# The worst path to every endpoint on one side, and where it runs
proc side_figures {side} {
  set worst [worst_slack -$side]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set failing {}
  set by_place {}
  set first {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set place [place_of $start $end]
    if {$first eq "" || $slack < [lindex $first 0]} {
      set first [list $slack $start $end $place]
    }
    if {![dict exists $by_place $place] || $slack < [lindex [dict get $by_place $place] 0]} {
      dict set by_place $place [list $slack $start $end]
    }
    if {$slack < 0.0} {
      dict set failing $end $place
    }
  }
  set count [dict size $failing]
  set places {}
  foreach place {top stripe boundary} {
    lappend places $place [llength [lsearch -all [dict values $failing] $place]]
  }
  return [list worst $worst tns [total_negative_slack -$side] count $count failing_places $places \
            first $first by_place $by_place]
}

set setup [side_figures max]
set hold [side_figures min]

# paths for the record
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# result
if {[dict get $setup first] eq "" || [dict get $hold first] eq ""} {
  fail "no timed paths (setup [dict get $setup worst], hold [dict get $hold worst])"
}
set ok [expr {[dict get $setup worst] >= 0.0 && [dict get $hold worst] >= 0.0 && $unclocked == 0 && $unconstrained == 0}]
puts [format "%-5s flat-timing %s  setup %.3f ns, hold %.3f ns, tns %.3f/%.3f ns, failing ends %d/%d, unclocked %d, unconstrained %d" \
  [expr {$ok ? "PASS" : "FAIL"}] $item [dict get $setup worst] [dict get $hold worst] \
  [dict get $setup tns] [dict get $hold tns] [dict get $setup count] [dict get $hold count] $unclocked $unconstrained]
foreach {name figures} [list setup $setup hold $hold] {
  lassign [dict get $figures first] slack start end place
  puts [format "      %-5s worst    %7.3f ns  %s -> %s (%s)" $name $slack $start $end $place]
  foreach place {top stripe boundary} {
    if {[dict exists $figures by_place $place]} {
      lassign [dict get $figures by_place $place] slack start end
      puts [format "      %-5s %-8s %7.3f ns  %s -> %s" $name $place $slack $start $end]
    }
  }
  puts [format "      %-5s failing ends by place: %s" $name [dict get $figures failing_places]]
}
foreach line $references {
  puts "      reference $line"
}
foreach {side name} {max setup min hold} {
  foreach direction {in out} {
    set worst [port_slack $side $direction]
    if {$worst ne ""} {
      lassign $worst slack start end
      puts [format "      ports %-5s %-3s %7.3f ns  %s -> %s" $name $direction $slack $start $end]
    }
  }
}
foreach pin [lrange $listed 0 9] {
  puts "      unclocked or unconstrained: $pin"
}
puts "      [expr {[clock seconds] - $started}] s"
exit [expr {!$ok}]
