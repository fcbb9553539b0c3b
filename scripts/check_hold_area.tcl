# Area of the hold repair's buffers against the standard-cell area of a layout
# env: CHECK_LEFS, CHECK_DEF, CHECK_NAME
# Runs in OpenROAD; exits 1 if the share is over the limit or the layout can't be read.
set limit 10.0
set name $::env(CHECK_NAME)

# The repair names every buffer it inserts holdN.
set hold_pattern {^hold[0-9]+$}

if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL  hold-area $name  no layout $::env(CHECK_DEF)"
  exit 1
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Logic cells only: macros, fill, decap and antenna diodes left out
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_fill* $master_name]
      || [string match sg13g2_decap* $master_name] || [string match sg13g2_antenna* $master_name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr by_master($master_name)
  }
}

if {$cell_count == 0} {
  puts "FAIL  hold-area $name  no standard cells in $::env(CHECK_DEF)"
  exit 1
}

foreach master_name [lsort [array names by_master]] {
  puts [format "      %-24s %5d" $master_name $by_master($master_name)]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
puts [format "%-5s hold-area %s  %.2f%% (%d hold buffers, %.0f um2 of %.0f um2 in %d cells), limit under %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $name $share $hold_count $hold_area $cell_area $cell_count $limit]
exit [expr {!$ok}]
