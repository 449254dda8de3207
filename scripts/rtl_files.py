#!/usr/bin/env python3
# ============================================================================
# rtl_files.py  Source files reachable from a top module
# ============================================================================
"""Files of a design JSON that a top module reaches, stopping at black boxes.

The unit top leaves out the hardened slice's own sources with it, since the
slice enters its synthesis as a Liberty cell."""

import argparse
import json
import re
import sys

MODULE = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s+\w+\s*(?:\[[^\]]*\]\s*)?\(", re.MULTILINE)
PACKAGE = re.compile(r"\b(\w+)::")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON with a 'files' list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--prefix", default="", help="prepended to every printed path")
    args = parser.parse_args()

    with open(args.design) as design:
        files = json.load(design)["files"]
    defines = {}
    texts = {}
    for path in files:
        with open(path) as source:
            texts[path] = COMMENT.sub("", source.read())
        for _, name in MODULE.findall(texts[path]):
            defines[name] = path

    if args.top not in defines:
        sys.exit(f"rtl_files: {args.top} is defined in none of the files")
    needed = set()
    pending = [args.top]
    while pending:
        name = pending.pop()
        path = defines.get(name)
        if path is None or path in needed or name in args.blackbox:
            continue
        needed.add(path)
        text = texts[path]
        references = set(INSTANCE.findall(text)) | set(PACKAGE.findall(text))
        pending.extend(reference for reference in references if reference in defines)

    print(" ".join(args.prefix + path for path in files if path in needed))


if __name__ == "__main__":
    main()
