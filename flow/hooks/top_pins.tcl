# Top pins: pixel input west, output east, clocks, reset, test and TAP on
# the south edge about the middle, all within the band under the stripes
set block [ord::get_db_block]
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -region left:20-240 -pin_names [ports_matching $block {in_*}]
set_io_pin_constraint -region right:20-240 -pin_names [ports_matching $block {out_*}]
# The clock ports stand on the centre line, which draws the clock muxes,
# the roots of the trees, there too.
set_io_pin_constraint -region bottom:2280-2320 -pin_names [ports_matching $block {clk sclk}]
set_io_pin_constraint -region bottom:1900-2700 -pin_names \
  [ports_matching $block {rst_n test_mode scan_en scan_in* scan_out* scan_phase tck tms tdi tdo trst_n}]
