# Bad stripe floorplan: state bank 1 turned about its origin to face away
# from the state channel (so it also runs into bank 0), one input pin moved
# to the east edge, and cells added up to the cell area of release 1.0's
# routed stripe (409,984 um2, 57.9% utilization). check_floorplan must
# report all three.
# env: CHECK_LEFS, CHECK_DEF (the good layout), BAD_DEF (written here)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_state.g_bank?1?.*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] 500000 [$die xMax] 500100

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set padding [[ord::get_db] findMaster sg13g2_buf_16]
set padding_area [expr {[$padding getWidth] * [$padding getHeight] / double($dbu * $dbu)}]
for {set count 0} {$cell_area < 409984.0} {incr count} {
  odb::dbInst_create $block $padding padding_$count
  set cell_area [expr {$cell_area + $padding_area}]
}

write_def $::env(BAD_DEF)
