# Bad top placement for the channel check: stripes 1 and 2 change places and
# stripe 3 moves 20 um east, so the order is wrong and one channel is 50 um.
# env: CHECK_LEFS, CHECK_DEF (the good layout), BAD_DEF (written here)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set one [$block findInst u_stripe1]
set two [$block findInst u_stripe2]
set three [$block findInst u_stripe3]
lassign [$one getLocation] one_x one_y
lassign [$two getLocation] two_x two_y
lassign [$three getLocation] three_x three_y
move $one $two_x $two_y
move $two $one_x $one_y
move $three [expr {$three_x + 20 * $dbu}] $three_y

write_def $::env(BAD_DEF)
