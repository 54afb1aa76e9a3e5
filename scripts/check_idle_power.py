#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_idle_power.py
# Idle standard-cell power against full load
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

LIMIT_PCT = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("full", help="report.json of the power check on the workload run")
parser.add_argument("idle", help="report.json of the power check on the idle run")
parser.add_argument("--max-idle-mw", type=float, help="upper bound of the idle standard-cell power, mW")
args = parser.parse_args()


# Each report must come from a passed power check on the named run, counted
# over a window, so that a stale or swapped report cannot pass.
def cell_power(path, run):
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {path}: no power check ({error})")

    if check["status"] != "pass":
        sys.exit(f"FAIL {path}: the power check did not pass ({check['status']})")

    totals = [item["text"] for item in check["items"] if item["name"] == "total"]
    if not totals or f" on the run {run}," not in totals[0]:
        sys.exit(f"FAIL {path}: not the run {run} ({totals[0] if totals else 'no total'})")

    window = next((note for note in check["notes"] if note.startswith("activity is counted from")), None)
    if window is None:
        sys.exit(f"FAIL {path}: the activity has no window")

    figures = {name: figure["value"] for name, figure in check["figures"].items()}
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit(f"FAIL {path}: power_mw or macro_power_mw is missing")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    if cells <= 0:
        sys.exit(f"FAIL {path}: standard-cell power of {cells:.4g} mW")

    span = re.search(r"from (\S+) to (\S+) ns", window)
    return cells, figures["power_mw"], span[1], span[2]


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

full, full_total, full_from, full_to = cell_power(args.full, "test=workload")
idle, idle_total, idle_from, idle_to = cell_power(args.idle, "test=idle")
ratio = 100 * idle / full

print(f"{'Run':<10} {'Window ns':>18} {'Total mW':>10} {'Cells mW':>10}")
print(f"{'workload':<10} {full_from + ' to ' + full_to:>18} {full_total:>10.3f} {full:>10.3f}")
print(f"{'idle':<10} {idle_from + ' to ' + idle_to:>18} {idle_total:>10.3f} {idle:>10.3f}")
print(f"idle / full load: {ratio:.1f}% (limit {LIMIT_PCT:g}%)")
if args.max_idle_mw is not None:
    print(f"idle standard-cell power: {idle:.3f} mW (limit {args.max_idle_mw:g} mW)")

status = 0
if ratio > LIMIT_PCT:
    print("FAIL idle standard-cell power is above its share of full load")
    status = 1
if args.max_idle_mw is not None and idle > args.max_idle_mw:
    print("FAIL idle standard-cell power is above its bound")
    status = 1
if status:
    sys.exit(status)
print("PASS")
