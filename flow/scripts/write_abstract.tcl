# Views of a hardened block for its parent, one corner a session
# A session with several corners gives the fast view the slow clock-to-output.
# env: LIBS, CORNER, ODB_FILE, SDC_FILE, SETRC, PARASITICS, OUT_DIR, WRITE_LEF,
#      VIEW_NAME (optional; the model's file name without .lib)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SETRC)
# PARASITICS is an estimate_parasitics option, or the extracted SPEF of this corner
if {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics $::env(PARASITICS)
}
set design [[ord::get_db_block] getName]
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "${design}_$::env(CORNER)"}]

# SRAM timing behind the model
# Ports whose worst path ends at or starts from an SRAM, and the worst
# internal path, which sets the model's minimum period.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set resting {}
if {[llength $srams]} {
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
  foreach side {max min} {
    foreach path [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      lappend resting [get_full_name [get_property $path startpoint]]
    }
    foreach path [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      lappend resting [get_full_name [get_property $path endpoint]]
    }
  }
  set worst [lindex [find_timing_paths -path_delay max] 0]
  foreach end {startpoint endpoint} {
    set pin [get_property $worst $end]
    if {[llength $pin] && [lsearch -exact [lmap cell $srams {get_full_name $cell}] [file dirname [get_full_name $pin]]] >= 0} {
      lappend resting minimum_period
    }
  }
}
set resting [lsort -unique $resting]
set note "Arcs on SRAM timing (the kit's slow and fast SRAM views scale its typical delays): [expr {[llength $resting] ? [join $resting {, }] : {none}}]."

# The model takes the source latency in; the parent's tree gives it
set_clock_latency -source 0 [all_clocks]
set model $::env(OUT_DIR)/$name.lib
write_timing_model $model
set file [open $model]
set text [read $file]
close $file
set at [expr {[string first "\n" $text] + 1}]
set file [open $model w]
puts -nonewline $file "[string range $text 0 $at-1]/* $note */\n[string range $text $at end]"
close $file
puts $note

if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}
