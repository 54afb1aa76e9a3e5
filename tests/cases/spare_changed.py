#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_changed.py
# A routed DEF with one spare cell moved or resized
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# The first spare NAND2 moves ten sites east, the first spare NOR2 takes
# drive 2
CHANGES = {
    "moved":   (re.compile(r"^(\s*-\s+spare_g\d+_\d+_nand2\s+\S+\s+\+\s+FIXED\s+\(\s*)(\d+)(.*)$"),
                lambda match: f"{match.group(1)}{int(match.group(2)) + 4800}{match.group(3)}"),
    "resized": (re.compile(r"^(\s*-\s+spare_g\d+_\d+_nor2\s+)sg13g2_nor2_1(\s.*)$"),
                lambda match: f"{match.group(1)}sg13g2_nor2_2{match.group(2)}"),
}

parser = argparse.ArgumentParser(description="A routed DEF with one spare cell moved or resized")
parser.add_argument("change", choices=sorted(CHANGES))
parser.add_argument("in_file")
parser.add_argument("out_file")
args = parser.parse_args()

pattern, rewrite = CHANGES[args.change]
changed = None
with open(args.in_file) as source, open(args.out_file, "w") as target:
    for line in source:
        if changed is None:
            match = pattern.match(line.rstrip("\n"))
            if match:
                changed = line.split()[1]
                line = rewrite(match) + "\n"
        target.write(line)

if changed is None:
    sys.exit(f"spare_changed: no spare cell to change in {args.in_file}")
print(f"spare_changed: {changed} {args.change}")
