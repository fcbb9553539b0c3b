# TopMetal2 keep-out beside the wide supply straps
# The kit wants 5 um between TopMetal2 lines where one is wider than
# 2.5 um over a parallel run of 50 um (TM2.bR), and the router knows only
# the layer's 2 um. A blockage 3 um wider than each strap on both sides
# keeps signal wires 2 um from it, so 5 um from the strap. The flow's final
# report deletes the blockages again.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(3.0 * $dbu)}]
set wide [expr {round(2.5 * $dbu)}]
set keepouts 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || min([$box getDX], [$box getDY]) <= $wide} {
        continue
      }
      if {[$box getDX] >= [$box getDY]} {
        odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]
      } else {
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
      }
      incr keepouts
    }
  }
}
if {$keepouts == 0} {
  error "strap keep-out: no wide TopMetal2 strap found"
}
puts "strap keep-out: $keepouts TopMetal2 blockages"
