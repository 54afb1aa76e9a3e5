#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_in_moves.py
# Layout copy with one pin or one macro moved
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True, help="folder of the changed copies")
moved = parser.add_mutually_exclusive_group(required=True)
moved.add_argument("--pin")
moved.add_argument("--macro")
parser.add_argument("--by", nargs=2, type=float, required=True, metavar=("DX", "DY"), help="offset in um")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
def_out = out / Path(args.def_file).name
lef_out = out / Path(args.lef).name
name = args.pin or args.macro


def shifted(match, scale):
    x = int(match[1]) + round(args.by[0] * scale)
    y = int(match[2]) + round(args.by[1] * scale)
    return f"( {x} {y} )"


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# A pin moves by its placement point and a macro by its location. The
# names are written escaped in the DEF.
escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
start = re.compile(rf"^\s*- {escaped} ")
point = re.compile(r"\( (-?\d+) (-?\d+) \)")
scale = None
section = None
changed = 0
with open(args.def_file) as source, open(def_out, "w") as target:
    pending = False
    for line in source:
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == ("PINS" if args.pin else "COMPONENTS") and start.match(line):
            pending = True
        if pending and re.search(r"\+ (PLACED|FIXED) \(", line):
            line = point.sub(lambda match: shifted(match, scale), line, count=1)
            changed += 1
            pending = False
        target.write(line)
if changed != 1:
    sys.exit(f"drop_in_moves: {name} is not placed in {args.def_file}")

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

# A pin's shapes move in the abstract too. Macros do not appear there.
text = Path(args.lef).read_text()
if args.pin:
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not block:
        sys.exit(f"drop_in_moves: no pin {name} in {args.lef}")

    def moved_rect(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        dx, dy = args.by
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved_rect, block.group(0))
    if count == 0:
        sys.exit(f"drop_in_moves: pin {name} has no rectangle in {args.lef}")
    text = text[:block.start()] + body + text[block.end():]
lef_out.write_text(text)

print(f"drop_in_moves: {def_out} and {lef_out} have {name} moved by ({args.by[0]}, {args.by[1]}) um")
