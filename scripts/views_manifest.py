#!/usr/bin/env python3
# ============================================================================
# views_manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

LEVELS = ('tcu', 'tcu_slice')
CORNERS = {'slow': 'SS', 'typical': 'TT', 'fast': 'FF'}
MODES = ('func', 'shift', 'capture', 'mbist')
HEADER = ('path', 'level', 'kind', 'corner', 'bytes', 'sha256')


def classify(level, name):
    """Kind and corner or mode of a view file by its name, or None."""
    corner = '|'.join(CORNERS)
    patterns = [
        (rf'{level}\.gds', 'gds'),
        (rf'{level}\.lef', 'lef'),
        (rf'{level}_({corner})\.lib', 'liberty'),
        (rf'{level}\.v', 'netlist'),
        (rf'{level}_physical\.v', 'netlist_physical'),
        (rf'{level}_({corner})\.spef', 'spef'),
        (rf'{level}_({"|".join(MODES)})\.sdc', 'sdc'),
        (rf'{level}\.odb', 'odb'),
    ]
    for pattern, kind in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            condition = match.group(1) if match.groups() else '-'
            return kind, CORNERS.get(condition, condition)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    """Rows of a manifest as dicts keyed by the header."""
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != len(HEADER) or not fields[4].isdigit() or not re.fullmatch(r'[0-9a-f]{64}', fields[5]):
            raise ValueError(f'{path}:{number}: unparsed row: {line.strip()}')
        rows.append(dict(zip(HEADER, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--chain-map', nargs='+', required=True)
    parser.add_argument('--mbist-sequence', nargs='+', required=True)
    args = parser.parse_args()

    rows = []
    tests = {path: 'chain_map' for path in args.chain_map}
    tests.update({path: 'mbist_sequence' for path in args.mbist_sequence})
    for level in LEVELS:
        folder = os.path.join(args.root, level)
        for name in sorted(os.listdir(folder)):
            path = f'{level}/{name}'
            if path in tests:
                kind, condition = tests.pop(path), '-'
            elif classify(level, name):
                kind, condition = classify(level, name)
            else:
                print(f'FAIL manifest: {path} is no known view')
                return 1
            full = os.path.join(args.root, path)
            rows.append((path, level, kind, condition, str(os.path.getsize(full)), sha256(full)))
    for path in tests:
        print(f'FAIL manifest: {path} not found')
        return 1

    titles = ('# ' + HEADER[0],) + HEADER[1:]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(HEADER))]
    with open(args.out + '.tmp', 'w') as manifest:
        manifest.write('# Albite-TCU hand-off views, sizes in bytes\n')
        for row in [titles] + rows:
            manifest.write('  '.join(f'{field:<{width}}' for field, width in zip(row, widths)).rstrip() + '\n')
    os.replace(args.out + '.tmp', args.out)
    print(f'manifest {args.out}: {len(rows)} files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
