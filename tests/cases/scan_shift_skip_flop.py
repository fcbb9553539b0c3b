#!/usr/bin/env python3
"""Bad top netlist for the shift bench: one scan flop is left out of its chain.

Three flops F, G, H on one clock net follow each other on a chain
with direct SCD connections. H's SCD is moved from G's Q to F's Q, and G's
SCD to its own Q, so G drops out of the chain without leaving a fan-out on
F's Q, and the chain shifts one bit short.
Usage: scan_shift_skip_flop.py GOOD.v BAD.v
"""
import collections
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
instance = re.compile(r'^ (sg13g2_sdf\w+) (\\\S+|\S+)\s+\((.*?)\);', re.S | re.M)
pin = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=,\s*\.|$)', re.S)

flops = {}
by_scan_data = collections.defaultdict(list)
for match in instance.finditer(text):
    pins = {p.group(1): p.group(2) for p in pin.finditer(match.group(3).strip())}
    flops[match.group(2)] = (match, pins)
    by_scan_data[pins['SCD']].append(match.group(2))

# the first run of three in the file's order
for first, (_, first_pins) in flops.items():
    second = by_scan_data.get(first_pins['Q'], [])
    if len(second) != 1 or flops[second[0]][1]['CLK'] != first_pins['CLK']:
        continue
    third = by_scan_data.get(flops[second[0]][1]['Q'], [])
    if len(third) == 1 and flops[third[0]][1]['CLK'] == first_pins['CLK']:
        break
else:
    sys.exit('no three flops in a row on one clock net')

# an escaped name ends at white space, so one is kept before the parenthesis
edits = []
for name, source in ((third[0], first_pins['Q']), (second[0], flops[second[0]][1]['Q'])):
    match = flops[name][0]
    old = match.group(0)
    new = re.sub(r'\.SCD\([^)]*\)', lambda _: f'.SCD({source} )', old, count=1)
    assert new != old
    edits.append((match.start(), match.end(), new))
for start, end, new in sorted(edits, reverse=True):
    text = text[:start] + new + text[end:]
open(bad, 'w').write(text)
print(f'{second[0]} left out: {third[0]} takes SCD from {first} ({first_pins["Q"]})')
