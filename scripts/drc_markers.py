#!/usr/bin/env python3
"""Counts the detailed router's markers by type, layer and sources.

Reads a marker report of detailed_route (-output_drc) and prints the count of
each type on each layer, then by the kinds of their sources (net, pin,
obstruction) and by band of the unit's die: within 2 um of the north or
south edge, over a slice row, or in the spine. A line that the script does
not read stops it with an error, so a report in another format is never
counted as clean.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r'^violation type: (.+)$')
SOURCES = re.compile(r'^srcs: ?(.*)$')
BOX = re.compile(r'^bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)$')


def read(path):
    markers = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = TYPE.match(line)
        if match:
            markers.append({'type': match.group(1)})
            continue
        match = SOURCES.match(line)
        if match and markers:
            markers[-1]['sources'] = match.group(1).split()
            continue
        match = BOX.match(line)
        if match and markers:
            markers[-1]['box'] = tuple(float(v) for v in match.groups()[:4])
            markers[-1]['layer'] = match.group(5)
            continue
        sys.exit(f'{path}:{number}: line not read: {line}')
    for marker in markers:
        if 'box' not in marker:
            sys.exit(f'{path}: marker of type {marker["type"]} without a box')
    return markers


def band(marker, die_height, spine):
    y = (marker['box'][1] + marker['box'][3]) / 2
    if y < 2.0 or y > die_height - 2.0:
        return 'edge'
    return 'spine' if spine[0] <= y <= spine[1] else 'slice row'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report')
    parser.add_argument('--die-height', type=float, default=250.56)
    parser.add_argument('--spine', type=float, nargs=2, default=(109.08, 141.48))
    args = parser.parse_args()
    markers = read(args.report)
    print(f'MARKERS {len(markers)} in {args.report}')
    counts = collections.Counter((m['type'], m['layer']) for m in markers)
    for (kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f'  {count:6d}  {kind} on {layer}')
    kinds = collections.Counter(
        (m['type'], m['layer'], ' '.join(sorted({s.split(':')[0] for s in m.get('sources', [])})))
        for m in markers)
    print('by sources')
    for (kind, layer, sources), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f'  {count:6d}  {kind} on {layer}, {sources or "no source"}')
    bands = collections.Counter((m['type'], m['layer'], band(m, args.die_height, args.spine)) for m in markers)
    print('by band')
    for (kind, layer, where), count in sorted(bands.items(), key=lambda item: -item[1]):
        print(f'  {count:6d}  {kind} on {layer}, {where}')


if __name__ == '__main__':
    main()
