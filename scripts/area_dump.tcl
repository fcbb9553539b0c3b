# One line per instance of a saved stage: name, master, area in um2
# env: ODB_FILE, OUT
read_db $env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]"
}
close $out
