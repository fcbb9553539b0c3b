# Top after the tree: SRAM clock pins onto the register tree, then repair
# Each SRAM joins the leaf net of its own capture flops that has the fewest
# sinks, which must stay under the fanout limit of 8.
set max_fanout 8
foreach clock_pin $::sram_clock_pins {
  set sram [$clock_pin getInst]
  set best ""
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set flop_clock [[$sink getInst] findITerm CLK]
      if {$sink eq $iterm || $flop_clock eq "NULL"} {
        continue
      }
      set leaf [$flop_clock getNet]
      set load_count [expr {[llength [$leaf getITerms]] - 1}]
      if {$load_count < $max_fanout && ($best eq "" || $load_count < [lindex $best 1])} {
        set best [list $leaf $load_count]
      }
    }
  }
  if {$best eq ""} {
    error "sram clock: no leaf net of [$sram getName]'s capture flops has room"
  }
  $clock_pin connect [lindex $best 0]
  puts "sram clock: [$sram getName] on [[lindex $best 0] getName], [expr {[lindex $best 1] + 1}] sinks"
}

source [file join [file dirname [info script]] post_cts.tcl]
