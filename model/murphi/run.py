#!/usr/bin/env python3
# ============================================================================
# run.py  Build and check the Murphi models and their variants
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "model"
THREADS = 8
TIME_LIMIT = 1200

# Each variant switches one design rule off and must end in the named error.
MODELS = {
    "tcu_messages": {
        "KEPT_TS_OUTGOING": "no two threads wait for each other",
        "PROBE_SEES_QUEUE": "single writer between live attempts",
        "COMMIT_WAITS":     "two conflicting transactions both live at commit",
        "BEGIN_WAITS":      "access of an earlier attempt reaches a newer one",
        "MASK_AT_AGE_RULE": "abort pulse for a thread that is not active",
    },
    "slice_pipeline": {
        "CREDIT_COUNTS_PIPELINE": "write buffer overflow",
        "PROBE_HOLD":             "access waits too long in the input queue",
        "PROBE_SEES_QUEUE":       "probe misses an access accepted before it",
        "P4_BYPASS":              "probe misses an access accepted before it",
        "SWEEP_BYPASS":           "lookup in A4 does not use the newest word",
        "VICTIM_ENTRY":           "misses an access accepted before it",
        "VICTIM_IN_A5":           "misses an access accepted before it",
        "VICTIM_KEEPS_EPOCH":     "no update lost",
        "SWEEP_CLEAR_WINS":       "signature of an ended thread is empty after its sweep start",
        "SIGNATURE_READ_MASKED":  "hits a thread that never accessed the line",
        "BEGIN_WAITS":            "no update lost",
    },
}


def build(source, name):
    generated = BUILD / (name + ".c")
    binary = BUILD / name
    subprocess.run(["rumur", "--threads", str(THREADS), "--pack-state", "off",
                    "--colour", "off", "--output", str(generated), str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(generated), "-lpthread"],
                   check=True)
    return binary


def verify(binary):
    log = binary.with_suffix(".log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            subprocess.run([str(binary)], stdout=handle, stderr=subprocess.STDOUT,
                           timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start, log
    return log.read_text(), time.monotonic() - start, log


def explored(text):
    match = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", text)
    if not match:
        return "no summary"
    return "%s states, %s rules fired, %s s" % match.groups()


def variant_source(source, rule):
    text = source.read_text()
    pattern = re.compile(r"^(\s+%s:\s+)true;" % rule, re.MULTILINE)
    changed, count = pattern.subn(r"\1false;", text)
    if count != 1:
        raise SystemExit("constant %s not found in %s" % (rule, source.name))
    target = BUILD / ("%s_%s.m" % (source.stem, rule.lower()))
    target.write_text(changed)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip-variants", action="store_true")
    parser.add_argument("models", nargs="*", default=list(MODELS))
    arguments = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print("MODEL FAIL: %s is not installed" % tool)
            return 1
    BUILD.mkdir(parents=True, exist_ok=True)

    failures = 0
    for model in arguments.models:
        source = HERE / (model + ".m")

        # design
        text, seconds, log = verify(build(source, model))
        if text is None:
            print("FAIL  %-40s time-out after %d s" % (model, TIME_LIMIT))
            failures += 1
        elif "No error found" in text:
            print("PASS  %-40s %s (%.0f s wall)" % (model, explored(text), seconds))
        else:
            print("FAIL  %-40s error, see %s" % (model, log))
            failures += 1

        if arguments.skip_variants:
            continue

        # variants, each expected to fail
        for rule, expected in MODELS[model].items():
            name = "%s_%s" % (model, rule.lower())
            text, seconds, log = verify(build(variant_source(source, rule), name))
            label = "%s %s off" % (model, rule)
            if text is None:
                print("FAIL  %-40s time-out after %d s" % (label, TIME_LIMIT))
                failures += 1
            elif expected in text:
                print("PASS  %-40s fails as expected: %s (%s)" % (label, expected, explored(text)))
            else:
                print("FAIL  %-40s did not end in '%s', see %s" % (label, expected, log))
                failures += 1

    print("MODEL %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
