#!/usr/bin/env python3
"""Writes the supply taps of a sign-off configuration as 'NET LAYER X Y' lines."""
import sys
import tomllib

config, out = sys.argv[1], sys.argv[2]
try:
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL  shift-ir top sources  none read from {config} ({error})")
    sys.exit(1)

lines = []
for net in ("VDD", "VSS"):
    points = sources.get(net, [])
    if not points:
        print(f"FAIL  shift-ir top sources  no [power] sources.{net} in {config}")
        sys.exit(1)
    for point in points:
        if len(point) != 3:
            print(f"FAIL  shift-ir top sources  {net} point {point} is not (layer, x, y)")
            sys.exit(1)
        layer, x, y = point
        lines.append(f"{net} {layer} {float(x)} {float(y)}\n")

with open(out, "w") as handle:
    handle.writelines(lines)
