# Flat timing of tnr_top with its four stripes, one mode at one corner
# env: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_STRIPE_NETLIST, FLAT_TOP_SPEF, FLAT_STRIPE_SPEF,
#      FLAT_SDC (read in order), FLAT_MODE, FLAT_CORNER, FLAT_REPORT
# Exits 1 on a negative setup or hold slack, an unclocked register, an
# unconstrained endpoint or an input that can't be read.
set started [clock seconds]
set stripes {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
set item $::env(FLAT_MODE)/$::env(FLAT_CORNER)

proc fail {detail} {
  puts "FAIL  flat-timing $::item  $detail"
  exit 1
}

set sdc_files $::env(FLAT_SDC)
source [file join [file dirname [info script]] flat_design.tcl]

# constraints
# The port budgets count from the tree's mean arrival only once the tree
# is marked as built.
set clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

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
foreach pin [lrange $listed 0 9] {
  puts "      unclocked or unconstrained: $pin"
}
puts "      [expr {[clock seconds] - $started}] s"
exit [expr {!$ok}]
