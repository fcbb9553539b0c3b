#!/usr/bin/env python3
"""Bad SDF for the timed shift run: one scan flop's clock comes 5 ns late.

The flop G takes SCD straight from flop F's Q, so with its clock 5 ns behind
F's it takes F's new bit in the same edge, and the chain shifts one bit short.
The top's netlist and its SDF are read, and the SDF is changed in place.
Usage: scan_shift_late_clock.py NETLIST.v DELAYS.sdf
"""
import re
import sys

LATE = 5.0

netlist, sdf = sys.argv[1], sys.argv[2]
text = open(netlist).read()
instance = re.compile(r'^ (sg13g2_sdf\w+) (\\\S+|\S+)\s+\((.*?)\);', re.S | re.M)
pin = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=,\s*\.|$)', re.S)
flops = {}
for match in instance.finditer(text):
    flops[match.group(2)] = {p.group(1): p.group(2) for p in pin.finditer(match.group(3).strip())}
by_q = {pins['Q']: name for name, pins in flops.items()}

# the first flop in the file's order whose SCD is another flop's Q
late = next(name for name, pins in flops.items() if pins['SCD'] in by_q)


def sdf_name(name):
    return re.sub(r'([.\[\]$])', r'\\\1', name.lstrip('\\'))


target = sdf_name(late) + '.CLK'
lines = open(sdf).read().split('\n')
changed = 0
for number, line in enumerate(lines):
    words = line.split()
    if len(words) > 2 and words[0] == '(INTERCONNECT' and words[2] == target:
        lines[number] = re.sub(r'\((-?\d+\.\d+)::(-?\d+\.\d+)\)',
                               lambda m: f'({float(m.group(1)) + LATE:.3f}::{float(m.group(2)) + LATE:.3f})', line)
        changed += 1
if changed != 1:
    sys.exit(f'{changed} INTERCONNECT rows into {target} in {sdf}')
open(sdf, 'w').write('\n'.join(lines))
print(f'clock of {late} {LATE} ns late, behind {by_q[flops[late]["SCD"]]}')
