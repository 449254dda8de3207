# ============================================================================
# chain_map_short_chain.py  Slice chain map with one flop left out
# ============================================================================
# Run as: python3 chain_map_short_chain.py SLICE_MAP BAD_MAP
# Drops flop 300 of slice chain 3 and lowers the header's count to match, so
# that the map still reads cleanly and only the flop count shows the fault.

import re
import sys

CHAIN = 3
POSITION = 300


def main():
    slice_map, bad_map = sys.argv[1:]
    lines = open(slice_map).read().splitlines()
    header = next((number for number, line in enumerate(lines) if line.startswith(f"chain {CHAIN} ")), None)
    if header is None:
        sys.exit(f"chain_map_short_chain: no chain {CHAIN} in {slice_map}")
    match = re.match(r"^(chain \d+ \S+ \S+ )(\d+)$", lines[header])
    if match is None or int(match.group(2)) < POSITION:
        sys.exit(f"chain_map_short_chain: unexpected header {lines[header]}")
    dropped = lines.pop(header + POSITION)
    lines[header] = match.group(1) + str(int(match.group(2)) - 1)
    open(bad_map, "w").write("\n".join(lines) + "\n")
    print(f"chain_map_short_chain: {dropped.strip()} left out of slice chain {CHAIN}")


if __name__ == "__main__":
    main()
