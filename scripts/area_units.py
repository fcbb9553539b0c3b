#!/usr/bin/env python3
"""Area and cell count by RTL module from a cell-usage report of a synthesis that kept
every module (tools/area_units.tcl), for the area table of a run record.
A module built alike at several places is listed once, so its area counts
once per variant, not per instance.
Usage: area_units.py UNITS_RPT [UNITS_RPT ...]; one column per report."""
import re
import sys


def modules(path):
    text = open(path).read()
    area = {}
    cells = {}
    name = None
    for line in text.splitlines():
        match = re.match(r"=== (.+) ===", line)
        if match:
            name = match.group(1).lstrip("\\")
            cells[name] = 0
            continue
        match = re.match(r"\s+(\d+)\s+[\d.]+\s+sg13g2_\w+$", line)
        if match and name:
            cells[name] += int(match.group(1))
            continue
        match = re.match(r"\s+Chip area for module '\\?([^']+)': ([\d.]+)", line)
        if match:
            area[match.group(1)] = float(match.group(2))
    return {name: (value, cells.get(name, 0)) for name, value in area.items()}


def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


columns = [modules(path) for path in sys.argv[1:]]
units = sorted({base(name) for column in columns for name in column})
print("%-22s" % "module" + "".join("%17s" % ("report %d" % (i + 1)) for i in range(len(columns))))
print("%-22s" % "" + "".join("%25s" % "um2, cells (variants)" for _ in columns))
for unit in units:
    sums = [sum(a for n, (a, _) in column.items() if base(n) == unit) for column in columns]
    cells = [sum(c for n, (_, c) in column.items() if base(n) == unit) for column in columns]
    counts = [sum(1 for n in column if base(n) == unit) for column in columns]
    print("%-22s" % unit + "".join("%12.0f %7d (%2d)" % (s, c, v) for s, c, v in zip(sums, cells, counts)))
print("%-22s" % "total" + "".join("%12.0f %7d     " % (sum(a for a, _ in column.values()), sum(c for _, c in column.values())) for column in columns))
