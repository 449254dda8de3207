# ============================================================================
# idle_power_report.py  Idle against full-load standard-cell power
# ============================================================================
# Run as: python3 scripts/idle_power_report.py --stage S --parasitics P
#         [--corner typical|slow] IDLE.log LOAD.log
# The logs come from idle_power.tcl at the corner given. Exits 1 when the idle
# run exceeds 15% of the load, or when either log failed, cannot be read or
# was measured at another corner.

import argparse
import sys

IDLE_LIMIT_PCT = 15.0
CORNERS = {"typical": "TT", "slow": "SS"}
COLUMNS = ("cells_mw", "cells_leakage_mw", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw")
PARTS = ("unit", "top", "slices", "slice", "eight_slices")
FIGURES = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")


def read_log(path, run, corner):
    power = None
    parts = {}
    measured = None
    failures = []
    done = False
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith("FAIL "):
                    failures.append(line.strip())
                elif line.startswith(f"CORNER run={run} "):
                    measured = dict(item.split("=", 1) for item in line.split()[1:]).get("corner")
                elif line.startswith(f"POWER run={run} "):
                    power = dict(item.split("=", 1) for item in line.split()[1:])
                elif line.startswith(f"CELLS run={run} "):
                    fields = dict(item.split("=", 1) for item in line.split()[1:])
                    parts[fields.get("part")] = fields
                elif line.startswith(f"POWER DONE {run}"):
                    done = True
    except OSError as error:
        failures.append(f"FAIL {error}")
    if not failures:
        if not done:
            failures.append(f"FAIL {path}: no verdict line for run {run}")
        elif measured != corner:
            failures.append(f"FAIL {path}: measured at the {measured or 'unstated'} corner, expected {corner}")
        elif power is None:
            failures.append(f"FAIL {path}: no POWER line for run {run}")
        elif sorted(parts) != sorted(PARTS):
            failures.append(f"FAIL {path}: CELLS lines for {', '.join(sorted(map(str, parts))) or 'no part'},"
                            f" expected {', '.join(PARTS)}")
    return power, parts, failures


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("--corner", default="typical")
parser.add_argument("idle")
parser.add_argument("load")
arguments = parser.parse_args()
corner = arguments.corner
if corner not in CORNERS:
    print(f"FAIL unknown power corner {corner}, expected typical or slow")
    sys.exit(1)

idle, idle_parts, idle_failures = read_log(arguments.idle, "idle", corner)
load, load_parts, load_failures = read_log(arguments.load, "workload", corner)
failures = idle_failures + load_failures
if failures:
    print("\n".join(failures))
    sys.exit(1)

try:
    values = {run: {column: float(power[column]) for column in COLUMNS}
              for run, power in (("idle", idle), ("workload", load))}
    parts = {run: {part: {figure: float(fields[part][figure]) for figure in FIGURES} for part in PARTS}
             for run, fields in (("idle", idle_parts), ("workload", load_parts))}
except (KeyError, ValueError) as error:
    print(f"FAIL POWER or CELLS line not parsed: {error}")
    sys.exit(1)

print(f"Standard-cell power at the {corner} corner, stage {arguments.stage}, parasitics {arguments.parasitics}")
print(f"Kit Liberty {CORNERS[corner]}. The SRAM has a typical Liberty only, so its macro figure is an estimate.")
print()
print(f"{'run':9} " + " ".join(f"{column[:-3]:>14}" for column in COLUMNS))
for run in ("idle", "workload"):
    print(f"{run:9} " + " ".join(f"{values[run][column]:14.4f}" for column in COLUMNS))

# Standard cells by part
# The top's figure is the unit less all eight copies. The copies' activity
# differs, so their sum is given beside eight times one copy.
print()
print(f"{'run':9} {'part':13} " + " ".join(f"{figure[:-3]:>10}" for figure in FIGURES))
for run in ("idle", "workload"):
    for part in PARTS:
        print(f"{run:9} {part:13} " + " ".join(f"{parts[run][part][figure]:10.4f}" for figure in FIGURES))

load_cells = values["workload"]["cells_mw"]
if load_cells <= 0:
    print("FAIL full-load standard-cell power is not positive")
    sys.exit(1)
ratio = 100.0 * values["idle"]["cells_mw"] / load_cells
leakage = 100.0 * values["idle"]["cells_leakage_mw"] / load_cells
dynamic = ratio - leakage
print()
print(f"idle / full load: {ratio:.1f}% (leakage {leakage:.1f}%, dynamic {dynamic:.1f}%), limit {IDLE_LIMIT_PCT:.0f}%")
ok = ratio <= IDLE_LIMIT_PCT
print(f"{'PASS' if ok else 'FAIL'} idle power {ratio:.1f}% of full-load standard-cell power at the {corner} corner")
sys.exit(0 if ok else 1)
