# Synthesis as in tools/synth.tcl with the named units kept behind the ports
# of their text, for the equivalence check unit by unit (not laid out)
#   gatesyn tools/synth_units.tcl TOP OUT_DIR SDC LIBS SOURCES BLACKBOXES UNITS
lassign $argv top out_dir sdc libs sources blackboxes units

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

foreach lib $libs {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -ports {*}$units

read_rtl -top $top -ignore_assertions {*}$sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
