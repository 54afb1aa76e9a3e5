#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# used_spare_moved.py
# An ECO DEF with its first used spare cell moved
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="An ECO DEF with its first used spare cell moved")
parser.add_argument("used")
parser.add_argument("in_file")
parser.add_argument("out_file")
args = parser.parse_args()

with open(args.used) as handle:
    used = [row["spare"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
if not used:
    sys.exit(f"used_spare_moved: no spare cell in {args.used}")

# Ten sites east
pattern = re.compile(r"^(\s*-\s+" + re.escape(used[0]) + r"\s+\S+\s+\+\s+\w+\s+\(\s*)(\d+)(.*)$")
moved = False
with open(args.in_file) as source, open(args.out_file, "w") as target:
    for line in source:
        if not moved:
            match = pattern.match(line.rstrip("\n"))
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + 4800}{match.group(3)}\n"
                moved = True
        target.write(line)

if not moved:
    sys.exit(f"used_spare_moved: {used[0]} is not in {args.in_file}")
print(f"used_spare_moved: {used[0]} moved")
