#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of a speed grade
# ==============================================================================
"""Writes design_GRADE.json from design.json with the grade's core period, or
with --check fails where the committed file differs from it."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="design.json")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)

cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit(f"grade_design: {args.base} has {len(cores)} clk_core entries, expected 1")
cores[0]["period_ns"] = args.period_ns
cores[0]["target_ns"] = args.period_ns

text = json.dumps(design, indent=2) + "\n"
if args.check:
    try:
        committed = open(args.out).read()
    except OSError as error:
        sys.exit(f"grade_design: {error}")
    if committed != text:
        sys.exit(f"grade_design: {args.out} differs from {args.base} at {args.period_ns} ns; run make grade-designs")
    print(f"grade_design: {args.out} matches {args.base} at {args.period_ns} ns")
else:
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}")
