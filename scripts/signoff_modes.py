#!/usr/bin/env python3
"""Modes of a sign-off configuration, as make reads them.

Usage: signoff_modes.py CONFIG.toml modes     one line a mode: NAME VIEW SDC...
       signoff_modes.py CONFIG.toml budget    the "*" port budget: INPUT_PCT OUTPUT_PCT

VIEW is the first mode that reads the same constraint files, so modes that
share their files share one timing view. The budget figures are the outside
shares of the period, the upper ends of input_pct and output_pct.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ('modes', 'budget'):
        sys.exit(__doc__.strip())
    with open(sys.argv[1], 'rb') as handle:
        config = tomllib.load(handle)

    if sys.argv[2] == 'modes':
        modes = config.get('mode', [])
        if not modes:
            sys.exit(f'{sys.argv[1]}: no [[mode]]')
        first_with = {}
        for mode in modes:
            files = tuple(mode['sdc'])
            view = first_with.setdefault(files, mode['name'])
            print(mode['name'], view, *files)
        return

    for port in config.get('timing', {}).get('port', []):
        if port.get('name') == ['*'] and 'input_pct' in port and 'output_pct' in port:
            print(port['input_pct'][1], port['output_pct'][1])
            return
    sys.exit(f'{sys.argv[1]}: no [[timing.port]] for "*" with input_pct and output_pct')


if __name__ == '__main__':
    main()
