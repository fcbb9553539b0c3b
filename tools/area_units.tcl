# Area by RTL module: synthesis as in tools/synth.tcl, with each module kept
# and its cells grouped into it, for the area table only (its netlist is not
# laid out)
#   gatesyn tools/area_units.tcl TOP OUT_DIR SDC LIBS SOURCES [BLACKBOXES]
lassign $argv top out_dir sdc libs sources blackboxes

set_thread_count 8
foreach lib $libs {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top $top -ignore_assertions {*}$sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

synthesize
report_cell_usage > $out_dir/units.rpt
report_design_area >> $out_dir/units.rpt
