#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unused_spare_rewired.py
# An ECO DEF with an unused spare input rewired
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

OUTPUT_PINS = ("Q", "X", "Y")
TIE_CELLS   = re.compile(r"_tie(hi|lo)$")

parser = argparse.ArgumentParser(description="An ECO DEF with an unused spare input rewired")
parser.add_argument("used")
parser.add_argument("in_file")
parser.add_argument("out_file")
args = parser.parse_args()

with open(args.used) as handle:
    used = [row["spare"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
with open(args.in_file) as handle:
    text = handle.read()
nets_start = text.index("\nNETS ")
nets_end   = text.index("\nEND NETS", nets_start)


def net_at(position):
    """Start of the net statement around a position, and the net's name"""
    start = text.rfind("\n    - ", nets_start, position) + 7
    return start, text[start:].split(None, 1)[0]


# The output net of the first used cell that drives one, and the first
# input of an unused cell of the same group
target = None
for name in used:
    if TIE_CELLS.search(name):
        continue
    for pin in OUTPUT_PINS:
        position = text.find(f"( {name} {pin} )", nets_start, nets_end)
        if position >= 0:
            target = (name, net_at(position)[1])
            break
    if target:
        break
if target is None:
    sys.exit(f"unused_spare_rewired: no used spare cell of {args.used} drives a net in {args.in_file}")

group = re.match(r"(spare_g\d+_\d+)_", target[0]).group(1)
cells = sorted(set(re.findall(r"^\s*-\s+(" + group + r"_\w+)\s+\S+\s+\+", text[:nets_start], re.M)))
rewired = None
for cell in cells:
    if cell in used or TIE_CELLS.search(cell):
        continue
    match = re.compile(r" \( " + cell + r" (\w+) \)").search(text, nets_start, nets_end)
    if match:
        rewired = (cell, match.group(1), match)
        break
if rewired is None:
    sys.exit(f"unused_spare_rewired: {group} has no unused cell with an input in {args.in_file}")

# Off the tie, onto the used cell's output
cell, pin, match = rewired
text = text[:match.start()] + text[match.end():]
start = text.find(f"\n    - {target[1]} ", nets_start) + 7 + len(target[1])
text = text[:start] + f" ( {cell} {pin} )" + text[start:]
with open(args.out_file, "w") as handle:
    handle.write(text)
print(f"unused_spare_rewired: {cell}/{pin} onto {target[1]}")
