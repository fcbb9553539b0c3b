#!/usr/bin/env python3
"""Scan flops of every chain of a routed netlist, as plusargs for the shift bench.

Usage: scan_chains.py NETLIST LEVEL CHAINS > plusargs.f 2> chains.log
"""
import collections
import re
import sys

BUFFERS = re.compile(r'sg13g2_(buf|dlygate)')
INVERTERS = re.compile(r'sg13g2_inv_')
SCAN_FLOP = re.compile(r'sg13g2_sdf')
OUTPUT_PINS = ('Q', 'X', 'Y', 'GCLK', 'L_LO', 'L_HI')


def read_netlist(path):
    text = open(path).read()
    header = text.index(');')
    instance = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    pin = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', re.S)
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in instance.finditer(text, header + 2):
        kind, name, pins = match.groups()
        if kind in ('wire', 'input', 'output', 'assign', 'endmodule'):
            continue
        connections = {p.group(1): re.sub(r'\s+', '', p.group(2)) for p in pin.finditer(pins.strip())}
        cells[name] = (kind, connections)
        for pin_name, net in connections.items():
            if pin_name in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin_name))
    return cells, driver, loads


def main():
    path, level, chains = sys.argv[1], sys.argv[2], int(sys.argv[3])
    cells, driver, loads = read_netlist(path)
    scan_flops = {name for name, (kind, _) in cells.items() if SCAN_FLOP.match(kind)}

    # scan flops whose SCD the net reaches through buffers, with the parity of inverters on the way
    def next_flops(net, inverted=0):
        found = []
        for name, pin_name in loads.get(net, []):
            kind, pins = cells[name]
            if name in scan_flops and pin_name == 'SCD':
                found.append((name, inverted))
            elif BUFFERS.match(kind):
                found += next_flops(pins['X'], inverted)
            elif INVERTERS.match(kind):
                found += next_flops(pins['Y'], 1 - inverted)
        return found

    # The last flop's output may reach its port through buffers and through
    # inverter pairs that repair shares with the logic, so the parity counts.
    def reaches(net, port, inverted=0, depth=0):
        if net == port:
            return inverted == 0
        if depth > 16:
            return False
        for name, _ in loads.get(net, []):
            kind, pins = cells[name]
            if BUFFERS.match(kind) and reaches(pins['X'], port, inverted, depth + 1):
                return True
            if INVERTERS.match(kind) and reaches(pins['Y'], port, 1 - inverted, depth + 1):
                return True
        return False

    # The clock's root is the first cell that is not a buffer or an inverter
    def clock_edge(net):
        falling = 0
        while net in driver:
            kind, pins = cells[driver[net]]
            if BUFFERS.match(kind):
                net = pins['A']
            elif INVERTERS.match(kind):
                net = pins['A']
                falling ^= 1
            else:
                return falling, driver[net]
        return falling, net

    on_chains = set()
    problems = 0
    print(f'+{level}_flops={len(scan_flops)}')
    for chain in range(chains):
        net = f'scan_in[{chain}]'
        flops = falling_flops = shifts = inverted = 0
        previous_falling = 0
        roots = collections.Counter()
        while True:
            following = next_flops(net)
            if len(following) != 1 or following[0][0] in on_chains:
                break
            flop, parity = following[0]
            on_chains.add(flop)
            inverted += parity
            falling, root = clock_edge(cells[flop][1]['CLK'])
            roots[root] += 1
            if falling and flops == 0:
                print(f'chain {chain}: first flop {flop} is on the falling edge', file=sys.stderr)
                problems += 1

            # A falling-edge flop behind a rising-edge one takes its bit in the same period
            if not (falling and not previous_falling):
                shifts += 1
            flops += 1
            falling_flops += falling
            previous_falling = falling
            net = cells[flop][1]['Q']
        end = 'reaches' if reaches(net, f'scan_out[{chain}]') else 'does not reach'
        if end != 'reaches':
            problems += 1
        print(f'chain {chain}: {flops} scan flops, {falling_flops} on the falling edge, {shifts} shifts, '
              f'{inverted} inversions, {end} scan_out[{chain}], clock roots '
              + ', '.join(f'{root} ({count})' for root, count in sorted(roots.items())), file=sys.stderr)
        print(f'+{level}_chain{chain}={shifts}')
        print(f'+{level}_falling{chain}={falling_flops}')
    print(f'{len(scan_flops)} scan flops, {len(on_chains)} on chains, {len(scan_flops - on_chains)} on none',
          file=sys.stderr)
    print(f'+{level}_problems={problems}')


if __name__ == '__main__':
    main()
