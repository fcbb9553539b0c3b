# Timing of a saved stage at each corner, with estimated parasitics
# env: LIBS_SLOW, LIBS_FAST, ODB_FILE, SDC_FILE, SETRC, REPORT, PROPAGATED, PARASITICS
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
# Behind a tree the port budgets follow its latency
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
source $::env(SETRC)
# PARASITICS is an estimate_parasitics option, or the extracted SPEF
if {[file exists $::env(PARASITICS)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PARASITICS)
  }
} else {
  estimate_parasitics $::env(PARASITICS)
}

set out [open $::env(REPORT) w]
foreach corner {slow fast} {
  puts $out [format "%s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
