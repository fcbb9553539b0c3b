#!/usr/bin/env python3
"""Pin map of a hardened level as reStructuredText tables, from its LEF
abstract, checked shape by shape against its routed DEF.

Usage: pin_table.py LEVEL.lef LEVEL.def TITLE > table.inc

Signal pins are grouped by bus and by edge. Positions are the pin centres
along the edge, in um from the south-west corner. Fails where a pin of the
LEF is not in the DEF with the same layer and shape, or the other way round.
"""
import collections
import re
import sys

ORIENT = {
    'N': lambda x, y, a, b, c, d: (x + a, y + b, x + c, y + d),
    'S': lambda x, y, a, b, c, d: (x - c, y - d, x - a, y - b),
    'E': lambda x, y, a, b, c, d: (x + b, y - c, x + d, y - a),
    'W': lambda x, y, a, b, c, d: (x - d, y + a, x - b, y + c),
    'FN': lambda x, y, a, b, c, d: (x - c, y + b, x - a, y + d),
    'FS': lambda x, y, a, b, c, d: (x + a, y - d, x + c, y - b),
}


def lef_pins(path):
    text = open(path).read()
    width, height = map(float, re.search(r'SIZE (\S+) BY (\S+)', text).groups())
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1', text, re.M | re.S):
        direction = re.search(r'DIRECTION (\w+)', match.group(2)).group(1)
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r'\s*LAYER (\S+) ;', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;', line)
            if found:
                shapes.append((layer, tuple(round(float(v), 3) for v in found.groups())))
        pins[match.group(1)] = (direction, sorted(shapes))
    return width, height, pins


def def_pins(path):
    text = open(path).read()
    unit = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nPINS'):text.index('END PINS')]
    pins = {}
    for block in section.split('\n    - ')[1:]:
        name = block.split()[0]
        x, y, orient = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', block).groups()
        shapes = []
        for layer, *box in re.findall(r'LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', block):
            rect = ORIENT[orient](int(x), int(y), *map(int, box))
            shapes.append((layer, tuple(round(v / unit, 3) for v in rect)))
        pins[name] = sorted(shapes)
    return pins


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 <= 0.001:
        return 'west', (y0 + y1) / 2
    if abs(x1 - width) <= 0.001:
        return 'east', (y0 + y1) / 2
    if y0 <= 0.001:
        return 'south', (x0 + x1) / 2
    if abs(y1 - height) <= 0.001:
        return 'north', (x0 + x1) / 2
    return 'inside', (x0 + x1) / 2


def bus_label(name, bits):
    if len(bits) == 1 and bits[0] is None:
        return f'``{name}``'
    return f'``{name}[{max(bits)}:{min(bits)}]``' if len(bits) > 1 else f'``{name}[{bits[0]}]``'


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    width, height, pins = lef_pins(sys.argv[1])
    placed = def_pins(sys.argv[2])

    faults = []
    for name in sorted(set(pins) | set(placed)):
        if name not in placed:
            faults.append(f'{name}: in the LEF, not in the DEF')
        elif name not in pins:
            faults.append(f'{name}: in the DEF, not in the LEF')
        elif pins[name][1] != placed[name]:
            faults.append(f'{name}: LEF {pins[name][1]} against DEF {placed[name]}')
    if faults:
        sys.exit('\n'.join(f'FAIL  pin-table {fault}' for fault in faults))

    groups = collections.defaultdict(list)
    sizes = collections.Counter()
    supplies = {}
    for name, (direction, shapes) in pins.items():
        if name in ('VDD', 'VSS'):
            supplies[name] = shapes
            continue
        if len(shapes) != 1:
            sys.exit(f'FAIL  pin-table {name}: {len(shapes)} shapes, one expected')
        layer, rect = shapes[0]
        sizes[(layer, round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))] += 1
        side, place = edge(rect, width, height)
        base, bit = re.match(r'(.*?)(?:\[(\d+)\])?$', name).groups()
        groups[(base, direction, side, layer)].append((int(bit) if bit else None, place))

    print(f'.. list-table:: {sys.argv[3]}')
    print('   :header-rows: 1\n')
    print('   * - ports\n     - direction\n     - edge\n     - layer\n     - pin centres along the edge (um)')
    order = sorted(groups.items(), key=lambda item: (item[0][2], min(place for _, place in item[1])))
    for (base, direction, side, layer), members in order:
        places = sorted(place for _, place in members)
        span = f'{places[0]:.2f}' if len(places) == 1 else f'{places[0]:.2f} to {places[-1]:.2f}'
        bits = [bit for bit, _ in members]
        print(f'   * - {bus_label(base, bits)}\n     - {direction.lower()}\n     - {side}\n     - {layer}\n     - {span}')
    print()
    shapes = ', '.join(f'{count} on {layer} of {dx:g} x {dy:g} um' for (layer, dx, dy), count in sorted(sizes.items()))
    print(f'Signal pins: {shapes} (width x height). Supply pins:', end='')
    for name, rects in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in rects})
        print(f' ``{name}`` {len(rects)} straps on {", ".join(layers)}', end=',' if name == 'VDD' else '.\n')


if __name__ == '__main__':
    main()
