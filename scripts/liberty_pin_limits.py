#!/usr/bin/env python3
# ============================================================================
# liberty_pin_limits.py  Input pin max_transition in a block's Liberty view
# ============================================================================
"""Adds max_transition to every input pin of a Liberty view written by
write_timing_model, from a file of 'pin value' lines in the library's time
unit. Every input pin of the view but the supplies must have a value, and
every value a pin."""

import argparse
import re
import sys


def read_limits(path):
    limits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected 'pin value', got {line.strip()!r}")
            try:
                value = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: {fields[1]!r} is not a number")
            if value <= 0:
                sys.exit(f"{path}:{number}: transition {value} is not positive")
            limits[fields[0].replace("\\", "")] = value
    if not limits:
        sys.exit(f"{path}: no pin limits")
    return limits


def patch(text, limits, supplies):
    pin_start = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
    lines = text.splitlines(keepends=True)
    out = []
    pin = None
    done = set()
    for line in lines:
        match = pin_start.match(line)
        if match:
            pin = match.group(2)
        elif re.match(r'^\s*bus\(', line):
            pin = None
        out.append(line)
        if pin in supplies:
            pin = None
        if pin is not None and re.match(r"^\s*direction\s*:\s*input\s*;", line):
            if pin not in limits:
                sys.exit(f"input pin {pin} has no limit")
            indent = re.match(r"^(\s*)", line).group(1)
            out.append(f"{indent}max_transition : {limits[pin]:.2f};\n")
            done.add(pin)
            pin = None
    unused = sorted(set(limits) - done)
    if unused:
        sys.exit(f"limits for pins that are not inputs of the view: {' '.join(unused[:5])}")
    return "".join(out), len(done)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("limits")
    parser.add_argument("output")
    parser.add_argument("--supplies", default="VDD,VSS", help="supply pins, comma-separated")
    args = parser.parse_args()
    with open(args.liberty) as handle:
        text = handle.read()
    if re.search(r"^\s*max_transition\s*:", text, re.M):
        sys.exit(f"{args.liberty}: the view already has max_transition values")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{args.liberty}: time unit is not 1ps")
    patched, count = patch(text, read_limits(args.limits), set(args.supplies.split(",")))
    with open(args.output, "w") as handle:
        handle.write(patched)
    print(f"{args.output}: max_transition on {count} input pins")


if __name__ == "__main__":
    main()
