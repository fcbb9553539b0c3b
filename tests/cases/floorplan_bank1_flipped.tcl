# Bad stripe floorplan: state bank 1 turned about its origin to face away
# from the state channel (so it also runs into bank 0), and one input pin
# moved to the east edge. check_floorplan must report both.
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

write_def $::env(BAD_DEF)
