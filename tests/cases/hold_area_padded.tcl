# Bad layout for the hold-area check: delay cells named like the hold repair's
# buffers are added until they take about 15% of the cell area.
# env: CHECK_LEFS, CHECK_DEF (the good layout), BAD_DEF (written here)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
set count [expr {int(ceil(0.15 * $cell_area / (0.85 * $area)))}]
set core [$block getCoreArea]
for {set n 0} {$n < $count} {incr n} {
  set inst [odb::dbInst_create $block $master "hold[expr {900000 + $n}]"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count cells of [format %.2f $area] um2"

write_def $::env(BAD_DEF)
