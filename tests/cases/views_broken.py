#!/usr/bin/env python3
# ============================================================================
# views_broken.py  Broken copies of hand-off views for the read-back
# ============================================================================
# Each copy differs from its view in one place, which is printed.

import re
import sys


def cut_lef_pin(source, target):
    """The first scalar signal pin removed."""
    text = open(source).read()
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', text, re.M | re.S):
        name, body = match.groups()
        if '[' not in name and 'USE POWER' not in body and 'USE GROUND' not in body:
            open(target, 'w').write(text[:match.start()] + text[match.end():])
            return name
    raise SystemExit(f'{source}: no scalar signal pin')


def cut_spef_net(source, target):
    """The first net with two or more connections removed."""
    lines = open(source).readlines()
    start = None
    for index, line in enumerate(lines):
        if line.startswith('*D_NET'):
            start = index
        elif start is not None and line.startswith('*CAP'):
            connections = [entry for entry in lines[start:index] if entry.startswith(('*P ', '*I '))]
            if len(connections) >= 2:
                end = next(i for i in range(index, len(lines)) if lines[i].startswith('*END'))
                open(target, 'w').writelines(lines[:start] + lines[end + 1:])
                return lines[start].split()[1]
            start = None
    raise SystemExit(f'{source}: no net with two connections')


def wrong_checksum(source, target):
    """The checksum of the first row with its first digit changed."""
    lines = open(source).readlines()
    for index, line in enumerate(lines):
        if line.strip() and not line.startswith('#'):
            fields = line.split()
            digit = '1' if fields[5][0] == '0' else '0'
            lines[index] = line.replace(fields[5], digit + fields[5][1:])
            open(target, 'w').writelines(lines)
            return fields[0]
    raise SystemExit(f'{source}: no row')


if __name__ == '__main__':
    kind, source, target = sys.argv[1:4]
    change = {'lef': cut_lef_pin, 'spef': cut_spef_net, 'manifest': wrong_checksum}[kind]
    print(change(source, target))
