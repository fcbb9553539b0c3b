#!/usr/bin/env python3
"""Standard-cell area and cell count of a level by kind of cell at each saved stage, from
the instance lists of scripts/area_dump.tcl and the synthesis cell report.
Usage: area_stages.py SYNTH_CELLS_RPT STAGE=LIST [STAGE=LIST ...]
Fill cells and macros are left out, as in the utilization."""
import re
import sys

# kind by instance name, then by master
KINDS = [
    ("registers", None, r"sg13g2_s?dfrbp"),
    ("clock gates", None, r"sg13g2_slgcp"),
    ("tie cells", None, r"sg13g2_tie"),
    ("clock tree", r"^clkbuf|^clkload|^clkinv", None),
    ("hold", r"^hold", r"sg13g2_dlygate"),
    ("design repair", r"^(load_slew|fanout|max_cap|max_length|wire|split|input|output|macro_pin_buf)\d", None),
    ("timing repair", r"^(rebuffer|remap|clone|gate_clone)\d", None),
    ("antenna diodes", r"^ANTENNA", r"sg13g2_antenna"),
    ("logic", None, None),
]


def kind(name, master):
    for label, name_pattern, master_pattern in KINDS:
        if name_pattern and re.search(name_pattern, name):
            return label
        if master_pattern and re.match(master_pattern, master):
            return label
    return "logic"


def synth(path):
    area = {label: [0.0, 0] for label, _, _ in KINDS}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\w+)$", line)
        if match:
            entry = area[kind("", match.group(3))]
            entry[0] += float(match.group(2))
            entry[1] += int(match.group(1))
    return area


def stage(path):
    area = {label: [0.0, 0] for label, _, _ in KINDS}
    for line in open(path):
        name, master, value = line.split()[:3]
        if master.startswith("RM_") or master.startswith("tnr_") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        entry = area[kind(name, master)]
        entry[0] += float(value)
        entry[1] += 1
    return area


columns = [("synthesis", synth(sys.argv[1]))]
for argument in sys.argv[2:]:
    label, path = argument.split("=", 1)
    columns.append((label, stage(path)))
print("%-16s" % "kind" + "".join("%18s" % label for label, _ in columns))
print("%-16s" % "" + "".join("%18s" % "um2, cells" for _ in columns))
for label, _, _ in KINDS:
    print("%-16s" % label + "".join("%11.0f %6d" % tuple(column[label]) for _, column in columns))
totals = [(sum(a for a, _ in column.values()), sum(c for _, c in column.values())) for _, column in columns]
print("%-16s" % "total" + "".join("%11.0f %6d" % total for total in totals))
