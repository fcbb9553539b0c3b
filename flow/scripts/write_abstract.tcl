# Views of a hardened block for its parent, one corner a session
# A session with several corners gives the fast view the slow clock-to-output.
# env: LIBS, CORNER, ODB_FILE, SDC_FILE, SETRC, PARASITICS, OUT_DIR, WRITE_LEF
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
# PARASITICS is an estimate_parasitics option, or the extracted SPEF
if {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics $::env(PARASITICS)
}

# The model takes the source latency in; the parent's tree gives it
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model $::env(OUT_DIR)/${design}_$::env(CORNER).lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}
