#!/usr/bin/env python3
"""Runs of tb/tnr_tb.sv that the top's sign-off makes: the main bench's
plusargs from the design file and every extra bench on tnr_tb.

Usage: bench_runs.py DESIGN.json SIGNOFF.toml [NAME...]

Prints one run a line, its name (the +test value) and its plusargs separated
by a tab, with +period_ns of the design's first clock added last as
sign-off adds it. Names given on the command line select runs, and a name that
matches no run is an error.
"""
import json
import sys
import tomllib


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as design_file:
        design = json.load(design_file)
    with open(sys.argv[2], 'rb') as signoff_file:
        signoff = tomllib.load(signoff_file)

    if design['bench']['top'] != 'tnr_tb':
        sys.exit(f"bench top is {design['bench']['top']}, not tnr_tb")
    plusargs = list(design['bench']['plusargs'])
    for extra in signoff.get('extra_bench', []):
        if extra['top'] == 'tnr_tb':
            plusargs += extra['plusargs']

    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = {}
    for entry in plusargs:
        words = entry.split()
        tests = [word[len('+test='):] for word in words if word.startswith('+test=')]
        if len(tests) != 1:
            sys.exit(f'run without a single +test: {entry}')
        if tests[0] in runs:
            sys.exit(f'run {tests[0]} given twice')
        runs[tests[0]] = f'{entry} {period}'

    wanted = sys.argv[3:] or list(runs)
    for name in wanted:
        if name not in runs:
            sys.exit(f'no run named {name}')
        print(f'{name}\t{runs[name]}')


if __name__ == '__main__':
    main()
