# Top after the tree: SRAM clock pins onto the register tree, then repair
# Each SRAM joins a leaf net of its own capture flops that has room under
# the fanout limit of 8, the one whose buffer stands nearest its clock pin.
# The pin's load on a far leaf slowed that leaf's edge past the clock slew
# limit (202 ps against 150 at the capture flops, one layout of release 1.3).
set max_fanout 8
foreach clock_pin $::sram_clock_pins {
  set sram [$clock_pin getInst]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
      if {$load_count >= $max_fanout} {
        continue
      }
      set distance ""
      foreach leaf_iterm [$leaf getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          lassign [[$leaf_iterm getInst] getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        }
      }
      if {$distance ne "" && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $leaf $load_count $distance]
      }
    }
  }
  if {$best eq ""} {
    error "sram clock: no leaf net of [$sram getName]'s capture flops has room"
  }
  $clock_pin connect [lindex $best 0]
  puts [format "sram clock: %s on %s, %d sinks, buffer %.1f um from the pin" [$sram getName] [[lindex $best 0] getName] \
    [expr {[lindex $best 1] + 1}] [expr {[lindex $best 2] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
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
