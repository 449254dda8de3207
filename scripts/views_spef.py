#!/usr/bin/env python3
# ============================================================================
# views_spef.py  SPEF nets against the hand-off netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\s*\d+\s*\])?'
DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$', re.S)
INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^()]*)\)', re.S)


def plain(name):
    """Name without Verilog or SPEF escapes, bit selects written name[n]."""
    name = name.strip()
    if name.startswith('\\'):
        return name[1:]
    name = re.sub(r'\\(.)', r'\1', name)
    return re.sub(r'\s*\[\s*(\d+)\s*\]', r'[\1]', name)


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r'\bmodule\s+' + re.escape(module) + r'\b', text)
    if not start:
        raise ValueError(f'module {module} not found in {path}')
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    statements = body.split(';')[1:]

    vectors = {}
    ports = set()
    nets = set()
    pins = Counter()
    aliases = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, msb, lsb, names = declared.groups()
            for name in names.split(','):
                name = plain(name)
                if msb is None:
                    bits = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f'{name}[{i}]' for i in range(low, high + 1)]
                    vectors[name] = bits
                nets.update(bits)
                if kind != 'wire':
                    ports.update(bits)
            continue
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=')
            aliases.append((plain(left), plain(right)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f'unparsed statement in {path}: {statement[:80]}')
        for _, expression in CONNECTION.findall(instance.group(3)):
            for term in re.findall(IDENTIFIER, expression.strip().strip('{}')):
                term = plain(term)
                for bit in vectors.get(term, [term]):
                    pins[bit] += 1

    # Ports count as pins, and an assign joins two names into one net.
    for port in ports:
        pins[port] += 1
    groups = {net: {net} for net in nets}
    for left, right in aliases:
        joined = groups[left] | groups[right]
        for net in joined:
            groups[net] = joined
    return nets, pins, groups


def read_spef(path):
    names = {}
    dnets = []
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                section = 'nets'
                name = line.split()[1]
                dnets.append(plain(names.get(name, name)))
                continue
            if section == 'map':
                if line.startswith('*') and not line[1].isdigit():
                    section = None
                    continue
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    return dnets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--module', required=True)
    parser.add_argument('--label', required=True)
    parser.add_argument('spef', nargs='+')
    args = parser.parse_args()

    try:
        nets, pins, groups = read_netlist(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f'FAIL spef {args.label} netlist: {error}')
        return 1
    connecting = {net for net in nets if sum(pins[n] for n in groups[net]) >= 2}

    status = 0
    for path in args.spef:
        item = f'spef {args.label} {path}'
        try:
            dnets = read_spef(path)
        except OSError as error:
            print(f'FAIL {item}: {error}')
            status = 1
            continue
        present = set(dnets)
        unknown = sorted(present - nets)
        missing = sorted(net for net in connecting if not groups[net] & present)
        if not dnets:
            print(f'FAIL {item}: no *D_NET')
            status = 1
        if missing:
            print(f'FAIL {item}: connecting nets without *D_NET: {len(missing)}, first {" ".join(missing[:3])}')
            status = 1
        if unknown:
            print(f'FAIL {item}: *D_NET not in the netlist: {len(unknown)}, first {" ".join(unknown[:3])}')
            status = 1
        if dnets and not missing and not unknown:
            print(f'PASS {item}: {len(present)} *D_NET for {len(connecting)} connecting nets')
    return status


if __name__ == '__main__':
    sys.exit(main())
