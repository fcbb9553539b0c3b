#!/usr/bin/env python3
"""Sign-off's held constraints (timing/MODE/CORNER/effective.sdc) with its
loads in pF, the unit of the libraries.

Usage: held_sdc.py EFFECTIVE.sdc TITLE > OUT.sdc

Sign-off's timer writes the file after set_cmd_units -capacitance fF, and the
file itself names no unit. Only set_load -pin_load carries a capacitance in
it; any other capacitance stops the conversion.
"""
import re
import sys

LOAD = re.compile(r'^(set_load -pin_load )(\S+)( .*)$')
OTHER = re.compile(r'capacitance|-wire_load|set_port_fanout_number|set_units|set_cmd_units')


def convert(text):
    lines = []
    for line in text.splitlines():
        match = LOAD.match(line)
        if match:
            line = f'{match.group(1)}{float(match.group(2)) / 1000:.6f}{match.group(3)}'
        elif OTHER.search(line) and not line.startswith('#'):
            raise ValueError(f'capacitance in a form not converted: {line}')
        lines.append(line)
    return '\n'.join(lines) + '\n'


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    try:
        body = convert(open(sys.argv[1]).read())
    except ValueError as error:
        sys.exit(f'{sys.argv[1]}: {error}')
    sys.stdout.write(f'# {sys.argv[2]}, as sign-off held them; loads in pF\n{body}')


if __name__ == '__main__':
    main()
