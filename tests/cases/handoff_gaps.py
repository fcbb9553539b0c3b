#!/usr/bin/env python3
"""A copy of the hand-off folder, linked file by file, with the stripe's fast
model left out and the top's netlist empty.

Usage: handoff_gaps.py HANDOFF COPY
"""
import os
import shutil
import sys

source, copy = sys.argv[1:3]
shutil.rmtree(copy, ignore_errors=True)
for level in sorted(os.listdir(source)):
    if not os.path.isdir(os.path.join(source, level)):
        continue
    os.makedirs(os.path.join(copy, level))
    for name in sorted(os.listdir(os.path.join(source, level))):
        if (level, name) == ('tnr_stripe', 'tnr_stripe_fast.lib'):
            continue
        target = os.path.join(copy, level, name)
        if (level, name) == ('tnr_top', 'tnr_top.v'):
            open(target, 'w').close()
        else:
            os.symlink(os.path.abspath(os.path.join(source, level, name)), target)
