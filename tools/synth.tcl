# Synthesis of one level with gatesyn, called from tools.mk
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC LIBS SOURCES [BLACKBOXES [UNITS]]
# Each list argument is one word with its items separated by blanks. UNITS
# keeps the named units behind their own ports, for the equivalence check
# unit by unit; that netlist is not laid out.
lassign $argv top out_dir sdc libs sources blackboxes units

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# Libraries: stdcells first (they set the units), SRAM macros last
foreach lib $libs {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$units ne ""} {
  set_keep_hierarchy -ports {*}$units
}

# Sources
read_rtl -top $top -ignore_assertions {*}$sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}

# The constraints source the sign-off procedures from their own folder
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_memories > $out_dir/synth_memories.rpt
write_netlist $out_dir/synth.v
