# ============================================================================
# flat_timing_report.py  Table of the flat timing sessions
# ============================================================================
# Run as: python3 scripts/flat_timing_report.py --stage S --parasitics P LOG...
# Each log is one session of flat_timing.tcl, named LEVEL_MODE_CORNER.log.
# Exits 1 when a session failed, gave no verdict or left a line unread.

import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")
PAIRS = (
    ("slice_internal", "internal"),
    ("into_slices", "input"),
    ("out_of_slices", "output"),
)


def fields(line):
    return dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)


def read_session(path):
    session = {"fails": [], "verdict": None, "timing": None, "classes": {}, "parasitics": None,
               "constrained": None, "references": []}
    if not os.path.exists(path):
        session["fails"].append(f"no log {path}")
        return session
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FAIL "):
                session["fails"].append(line[5:])
            elif line.startswith("FLAT PASS") or line.startswith("FLAT FAIL"):
                session["verdict"] = line.split()[1]
            elif line.startswith("TIMING "):
                session["timing"] = fields(line)
            elif line.startswith("CLASS "):
                values = fields(line)
                session["classes"][(values["class"], values["check"])] = values
            elif line.startswith("PARASITICS "):
                session["parasitics"] = fields(line)
            elif line.startswith("CONSTRAINED "):
                session["constrained"] = fields(line)
            elif line.startswith("REFERENCE "):
                session["references"].append(fields(line))
    if session["verdict"] is None:
        session["fails"].append("no verdict line: the session crashed or timed out")
    elif session["timing"] is None or session["parasitics"] is None or session["constrained"] is None:
        session["fails"].append("a summary line is missing")
    return session


def worst(session, name, check):
    values = session["classes"].get((name, check))
    if values is None or "worst_ps" not in values:
        return None
    return float(values["worst_ps"])


def text(value):
    return "-" if value is None else f"{value:.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

sessions = {}
for path in arguments.logs:
    name = os.path.basename(path)[:-len(".log")]
    sessions[tuple(name.split("_"))] = read_session(path)

failed = 0
for level in ("unit", "slice"):
    for mode in MODES:
        for corner in CORNERS:
            if (level, mode, corner) not in sessions:
                print(f"FAIL no session {level} {mode} {corner}")
                failed += 1

print(f"Flat timing of stage {arguments.stage}, parasitics {arguments.parasitics}")
print()
print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}"
      f" {'nets w/o RC':>11} {'unconstr.':>9}  worst setup path")
for mode in MODES:
    for corner in CORNERS:
        session = sessions.get(("unit", mode, corner))
        if session is None or session["timing"] is None:
            continue
        timing = session["timing"]
        print(f"{mode:8} {corner:6} {timing['setup_wns_ps']:>10} {timing['setup_tns_ps']:>11}"
              f" {timing['hold_wns_ps']:>9} {timing['hold_tns_ps']:>10}"
              f" {session['parasitics']['unannotated']:>11} {session['constrained']['unconstrained']:>9}"
              f"  {timing['setup_from']} -> {timing['setup_to']}")

print()
print("Port budget reference (ps): mean clock arrival of the level's own registers, against that of every register")
print(f"{'level':5} {'mode':8} {'corner':6} {'clock':5} {'registers':>9} {'mean':>7} {'pin':>7}"
      f" {'all':>6} {'all mean':>8} {'shift':>6}  reference pin")
for level in ("unit", "slice"):
    for mode in MODES:
        for corner in CORNERS:
            session = sessions.get((level, mode, corner))
            if session is None:
                continue
            for values in session["references"]:
                shift = float(values["mean_ps"]) - float(values["all_mean_ps"])
                print(f"{level:5} {mode:8} {corner:6} {values['clock']:5} {values['registers']:>9}"
                      f" {values['mean_ps']:>7} {values['pin_ps']:>7} {values['all_registers']:>6}"
                      f" {values['all_mean_ps']:>8} {shift:>6.1f}  {values['pin']}")

print()
print("Worst slack (ps) of paths at the slice boundary, flat against the slice alone")
print(f"{'mode':8} {'corner':6} {'check':5} {'paths':15} {'flat':>9} {'alone':>9} {'flat-alone':>11}")
for mode in MODES:
    for corner in CORNERS:
        unit = sessions.get(("unit", mode, corner))
        alone = sessions.get(("slice", mode, corner))
        if unit is None or alone is None or unit["timing"] is None or alone["timing"] is None:
            continue
        for check in ("setup", "hold"):
            for flat_class, alone_class in PAIRS:
                flat_value = worst(unit, flat_class, check)
                alone_value = worst(alone, alone_class, check)
                delta = None if flat_value is None or alone_value is None else flat_value - alone_value
                print(f"{mode:8} {corner:6} {check:5} {flat_class:15} {text(flat_value):>9}"
                      f" {text(alone_value):>9} {text(delta):>11}")

print()
for key in sorted(sessions):
    for text_line in sessions[key]["fails"]:
        print(f"FAIL {' '.join(key)}: {text_line}")
        failed += 1

verdict = "FAIL" if failed else "PASS"
print(f"{verdict} flat timing, {len(sessions)} sessions, {failed} failures")
sys.exit(1 if failed else 0)
