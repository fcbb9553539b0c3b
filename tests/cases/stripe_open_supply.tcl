# Bad placed stripe: one cell's VDD pin left off the grid, and the raw
# buffer moved off the manufacturing grid onto bank 0
# env: ODB_FILE (the good layout), BAD_ODB (written here)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 100003}] $y
  }
}

write_db $::env(BAD_ODB)
