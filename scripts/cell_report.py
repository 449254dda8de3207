#!/usr/bin/env python3
# ============================================================================
# cell_report.py  Cells and flops per unit from a Yosys statistics report
# ============================================================================
"""Leaf cells and flops of each unit in a hierarchical Yosys statistics report."""

import argparse
import re
import sys

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+\S+\s+cells$")
ENTRY = re.compile(r"^\s*(\d+)\s+\S+\s+(\S+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def parse(path):
    """Return {module instance: [leaf cells, flops]} from the per-module blocks.
    The 'cells' line of a block counts its own cells only; its submodules are
    listed apart."""
    blocks = {}
    name = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    name = None
                else:
                    blocks[name] = [0, 0]
                continue
            if name is None:
                continue
            match = CELLS.match(line)
            if match:
                blocks[name][0] = int(match.group(1))
                continue
            match = ENTRY.match(line)
            if match and FLOP.match(match.group(2)):
                blocks[name][1] += int(match.group(1))
    return blocks


def unit_of(instance, top):
    """Module and first instance below the top for a name like mod$top.u_a.g[1].u_b."""
    if "$" not in instance:
        return instance, "(top logic)"
    module, path = instance.split("$", 1)
    parts = re.split(r"\.(?![^\[]*\])", path)
    if parts[0] != top or len(parts) < 2:
        return module, path
    return module, parts[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="synth_stat.txt of a hierarchical synthesis")
    args = parser.parse_args()

    try:
        blocks = parse(args.stat)
    except OSError as error:
        sys.exit(f"cell_report: {error}")
    tops = [name for name in blocks if "$" not in name]
    if len(tops) != 1:
        sys.exit(f"cell_report: expected one top module in {args.stat}, found {tops or 'none'}")
    top = tops[0]

    units = {}
    for instance, (cells, flops) in blocks.items():
        module, unit = unit_of(instance, top)
        if instance == top:
            module, unit = top, "(top logic)"
        entry = units.setdefault(unit, {"modules": set(), "cells": 0, "flops": 0})
        entry["modules"].add(module)
        entry["cells"] += cells
        entry["flops"] += flops

    total_cells = sum(entry["cells"] for entry in units.values())
    total_flops = sum(entry["flops"] for entry in units.values())
    print(f"{'unit':<28} {'modules':<40} {'cells':>8} {'flops':>7}")
    for unit in sorted(units, key=lambda key: -units[key]["cells"]):
        entry = units[unit]
        modules = ",".join(sorted(entry["modules"]))
        print(f"{unit:<28} {modules[:40]:<40} {entry['cells']:>8} {entry['flops']:>7}")
    print(f"{'total ' + top:<69} {total_cells:>8} {total_flops:>7}")


if __name__ == "__main__":
    main()
