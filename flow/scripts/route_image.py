#!/usr/bin/env python3
"""Picture of a global route: guide use per gcell, overflow and macros."""
import argparse
import re
import struct
import zlib


def read_guides(path):
    """Guide rectangles (x0, y0, x1, y1) in DEF units, all layers."""
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[0].lstrip('-').isdigit():
                boxes.append(tuple(int(value) for value in fields[:4]))
    if not boxes:
        raise SystemExit(f'{path}: no guides')
    return boxes


def read_overflow(path, units):
    """Boxes of the gcells that the router reports over capacity."""
    pattern = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    boxes = []
    with open(path) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                boxes.append(tuple(round(float(value) * units) for value in match.groups()))
    return boxes


def read_macros(def_path, lef_paths):
    """Outlines of the placed blocks, sized from their LEF."""
    sizes = {}
    for lef_path in lef_paths:
        name = None
        with open(lef_path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ['MACRO']:
                    name = fields[1]
                elif fields[:1] == ['SIZE'] and name and fields[1] != 'BY':
                    sizes[name] = (float(fields[1]), float(fields[3]))
    units = 1000
    die = None
    macros = []
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(def_path) as layout:
        for line in layout:
            fields = line.split()
            if fields[:2] == ['UNITS', 'DISTANCE']:
                units = int(fields[3])
            elif fields[:1] == ['DIEAREA']:
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            match = component.match(line)
            if match and match.group(2) in sizes and sizes[match.group(2)][0] > 50:
                width, height = sizes[match.group(2)]
                x0, y0 = int(match.group(3)), int(match.group(4))
                if match.group(5) in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                macros.append((x0, y0, x0 + round(width * units), y0 + round(height * units)))
    if die is None:
        raise SystemExit(f'{def_path}: no DIEAREA')
    return units, die, macros


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b), top row first."""
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as image:
        image.write(b'\x89PNG\r\n\x1a\n')
        image.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        image.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('guides')
    parser.add_argument('congestion')
    parser.add_argument('def_file')
    parser.add_argument('lefs', nargs='+')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--scale', type=int, default=3)
    args = parser.parse_args()

    units, die, macros = read_macros(args.def_file, args.lefs)
    guides = read_guides(args.guides)
    overflow = read_overflow(args.congestion, units)
    gcell = min(x1 - x0 for x0, _, x1, _ in guides)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # Guide use: each guide box counts once in every gcell it covers
    use = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in guides:
        for row in range(max(0, (y0 - die[1]) // gcell), min(rows, (y1 - die[1] + gcell - 1) // gcell)):
            line = use[row]
            for column in range(max(0, (x0 - die[0]) // gcell), min(columns, (x1 - die[0] + gcell - 1) // gcell)):
                line[column] += 1
    peak = max(max(line) for line in use)

    def shade(value):
        level = value / peak
        if level < 0.5:
            return (0, int(80 + 350 * level), int(120 + 270 * level))
        return (int(510 * (level - 0.5)), 255, int(255 - 400 * (level - 0.5)))

    pixels = [[shade(use[row][column]) if use[row][column] else (0, 0, 0) for column in range(columns)]
              for row in range(rows)]

    def mark(box, colour, outline):
        column0 = max(0, (box[0] - die[0]) // gcell)
        column1 = min(columns - 1, (box[2] - die[0] - 1) // gcell)
        row0 = max(0, (box[1] - die[1]) // gcell)
        row1 = min(rows - 1, (box[3] - die[1] - 1) // gcell)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                edge = row in (row0, row1) or column in (column0, column1)
                if edge or not outline:
                    pixels[row][column] = colour

    for box in overflow:
        mark(box, (255, 0, 0), False)
    for box in macros:
        mark(box, (255, 255, 255), True)

    # North up, each gcell a square of scale pixels
    image = []
    for row in reversed(pixels):
        wide = [pixel for pixel in row for _ in range(args.scale)]
        image.extend([wide] * args.scale)
    write_png(args.output, columns * args.scale, rows * args.scale, image)
    print(f'{args.output}: {columns} x {rows} gcells of {gcell / units:g} um, '
          f'{len(guides)} guides, peak {peak} a gcell, {len(overflow)} gcells over capacity')


if __name__ == '__main__':
    main()
