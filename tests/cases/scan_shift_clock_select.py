#!/usr/bin/env python3
"""Bad top netlist for the shift bench: stripe 0's shift clock select is tied low.

The select of u_scan_clocks.u_mux_test1 goes to a tie-low cell's output, so
stripe 0 gets SCLK in shift instead of shift_clk1 and shifts every 20 ns.
Usage: scan_shift_clock_select.py GOOD.v BAD.v
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
low = re.search(r'^ sg13g2_tielo \S+ \(\.L_LO\((\S+?)\)\);', text, re.M)
mux = re.search(r'^ sg13g2_mux2_\d \\u_scan_clocks\.u_mux_test1\.u_cell  \((.*?)\);', text, re.S | re.M)
if not low or not mux:
    sys.exit('no tie-low cell or no u_scan_clocks.u_mux_test1 in ' + good)
select = re.search(r'\.S\((\S+?)\)', mux.group(0))
new = mux.group(0).replace(select.group(0), f'.S({low.group(1)} )')
open(bad, 'w').write(text[:mux.start()] + new + text[mux.end():])
print(f'u_scan_clocks.u_mux_test1 select {select.group(1)} tied to {low.group(1)}')
