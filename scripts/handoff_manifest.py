#!/usr/bin/env python3
"""Manifest of the hand-off views: every view's size and SHA-256, the commit
and layout run that made it, and whether sign-off read or wrote the same file.

Usage: handoff_manifest.py HANDOFF SIGNOFF COMMIT [LEVEL=RUN ...]

HANDOFF holds one folder a level, SIGNOFF the sign-off folders of the same
names. The views each level must have follow from signoff/LEVEL.toml. Writes
HANDOFF/MANIFEST.tsv, and fails when a view is missing or empty.
"""
import hashlib
import json
import os
import subprocess
import sys

import held_sdc

LEVELS = ('tnr_stripe', 'tnr_top')
CORNERS = ('slow', 'typ', 'fast')
EXTRACTION = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')


PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def modes(level):
    script = os.path.join(PROJECT, 'scripts', 'signoff_modes.py')
    config = os.path.join(PROJECT, 'signoff', f'{level}.toml')
    lines = subprocess.run([sys.executable, script, config, 'modes'],
                           check=True, capture_output=True, text=True).stdout.splitlines()
    return [line.split()[:2] for line in lines]


def expected(level):
    views = [f'{level}.gds', f'{level}.lef', f'{level}.v']
    views += [f'{level}_{corner}.spef' for corner in EXTRACTION]
    table = modes(level)
    main = table[0][0]
    for mode, view in table:
        views.append(f'{level}.{mode}.sdc')
        if mode == view:
            prefix = level if mode == main else f'{level}_{mode}'
            views += [f'{prefix}_{corner}.lib' for corner in CORNERS]
            views += [f'{level}.{mode}.{corner}.sdc' for corner in EXTRACTION]
    return views


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def signoff_files(signoff):
    """SHA-256 of what each level's sign-off read (its inputs) and wrote."""
    known = {}
    for level in LEVELS:
        folder = os.path.join(signoff, level)
        report = os.path.join(folder, 'report.json')
        if not os.path.exists(report):
            continue
        data = json.load(open(report))
        for name, sha in data.get('inputs', {}).items():
            known.setdefault(sha, f'read by sign-off of {level} ({data["verdict"]}) as {name}')
        written = [os.path.join('layout', 'final.v')]
        written += [os.path.join('parasitics', f'{corner}.spef') for corner in EXTRACTION]
        for name in written:
            path = os.path.join(folder, name)
            if os.path.exists(path):
                known.setdefault(digest(path), f'written by sign-off of {level} ({data["verdict"]}) as {name}')
    return known


def held(signoff, level, name, path):
    """Sign-off's held constraints behind LEVEL.MODE.CORNER.sdc, converted by held_sdc.py."""
    parts = name.split('.')
    if len(parts) != 4 or parts[2] not in EXTRACTION:
        return None
    effective = os.path.join(signoff, level, 'timing', parts[1], parts[2], 'effective.sdc')
    if not os.path.exists(effective):
        return None
    with open(path) as handle:
        body = handle.read().split('\n', 1)[-1]
    if body != held_sdc.convert(open(effective).read()):
        return None
    return f'held by sign-off of {level} as timing/{parts[1]}/{parts[2]}/effective.sdc, loads in pF'


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    handoff, signoff, commit = sys.argv[1:4]
    runs = dict(argument.split('=', 1) for argument in sys.argv[4:])
    known = signoff_files(signoff)

    rows = []
    faults = []
    for level in LEVELS:
        names = expected(level)
        folder = os.path.join(handoff, level)
        present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        for name in names + [name for name in present if name not in names]:
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                faults.append(f'{level}/{name}: missing')
                continue
            size = os.path.getsize(path)
            if size == 0:
                faults.append(f'{level}/{name}: empty')
                continue
            sha = digest(path)
            origin = known.get(sha) or held(signoff, level, name, path) or '-'
            rows.append((level, f'{level}/{name}', str(size), sha, commit, runs.get(level, 'unnamed'), origin))

    with open(os.path.join(handoff, 'MANIFEST.tsv'), 'w') as out:
        out.write('level\tfile\tbytes\tsha256\tcommit\trun\tsign-off\n')
        for row in rows:
            out.write('\t'.join(row) + '\n')
    for fault in faults:
        print(f'FAIL  handoff-manifest {fault}')
    print(f'{"FAIL" if faults else "PASS"}  handoff-manifest {len(rows)} views listed in '
          f'{os.path.join(handoff, "MANIFEST.tsv")}, {len(faults)} missing or empty')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
