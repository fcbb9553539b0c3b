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

# Delay cells behind the TAP inputs and the top's scan inputs
# Their hold margin at the top's registers was 18 ps in capture (run T12),
# and flat timing, which takes the ports' reference from a stripe register
# whose clock comes earlier, missed it by up to 64 ps. These inputs change
# on TCK or a shift clock, so one delay cell each costs no setup. Repair
# took the first three out again, so they are kept as they are.
foreach name {trst_n tms tdi scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -net [$net getName] -buffer_name port_delay -net_name port_delay]
  set_dont_touch [get_cells [$cell getName]]
  puts "port delay: $name, [$cell getName]"
}

source [file join [file dirname [info script]] post_cts.tcl]
