# SRAM clock pins off the clock net while the tree is built
# The tree builder gives macros a branch of their own and skews it for the
# read path (the offset SRAM came 1.35 ns ahead of its capture flops).
# top_post_cts.tcl puts each pin on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm A_CLK]
  if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins $clock_pin
  $clock_pin disconnect
  puts "sram clock: [$inst getName] off the tree"
}
