#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spare_cells.py
# Spare cells of a routed layout held against placement
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_layout import GROUP_NAME, Layout, groups, read_lef  # noqa: E402

TIE_PINS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SHOWN    = 10


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        if self.count <= SHOWN:
            print(f"FAIL: {message}")


def read_map(path):
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["group"]: (float(row["x"]), float(row["y"])) for row in rows}


def read_used(path):
    """Names and masters of the spare cells that an ECO uses"""
    try:
        with open(path) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith("#"))
            if rows.fieldnames is None or not {"spare", "master"} <= set(rows.fieldnames):
                sys.exit(f"check_spare_cells: {path} has no spare and master columns")
            return [(row["spare"].strip(), row["master"].strip()) for row in rows]
    except OSError as error:
        sys.exit(f"check_spare_cells: cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed layout held against placement")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--used", help="spare cells used by an ECO (CSV)")
    args = parser.parse_args()

    fail = Failures()
    lef = read_lef(args.lef)
    placed = Layout(args.placed, nets=False)
    final = Layout(args.final)
    if not placed.spares:
        sys.exit(f"check_spare_cells: no spare cell in {args.placed}")

    # Each cell where placement fixed it, with its master
    for name, before in sorted(placed.spares.items()):
        after = final.spares.get(name)
        if before["status"] != "FIXED":
            fail(f"{name} is {before['status']} in {args.placed}, not FIXED")
        if after is None:
            fail(f"{name} is missing")
            continue
        if after["master"] != before["master"]:
            fail(f"{name} is {after['master']}, placed as {before['master']}")
        if (after["x"], after["y"], after["orient"]) != (before["x"], before["y"], before["orient"]):
            fail(f"{name} moved from ({before['x']:.2f}, {before['y']:.2f}) {before['orient']} "
                 f"to ({after['x']:.2f}, {after['y']:.2f}) {after['orient']}")
        if after["status"] != "FIXED":
            fail(f"{name} is {after['status']}, not FIXED")
    for name in sorted(set(final.spares) - set(placed.spares)):
        fail(f"{name} was not placed as a spare cell")

    # Cells an ECO uses keep master and place, with their pins free
    used = set()
    for name, master in read_used(args.used) if args.used else []:
        if name in used:
            fail(f"{name} is listed twice in {args.used}")
        elif name not in placed.spares:
            fail(f"{name} of {args.used} is no spare cell")
        elif master != placed.spares[name]["master"]:
            fail(f"{name} is listed as {master}, placed as {placed.spares[name]['master']}")
        used.add(name)

    # Inputs on the group's own tie, outputs open
    for name, cell in sorted(final.spares.items()):
        if name in used:
            continue
        match = GROUP_NAME.match(name)
        if not match:
            fail(f"{name} belongs to no group")
            continue
        group = match.group(1)
        for pin, direction in lef[cell["master"]]["pins"].items():
            net = final.pin_nets.get((name, pin))
            others = [] if net is None else [p for p in final.net_pins[net] if p != (name, pin)]
            if cell["master"] in TIE_PINS or direction == "OUTPUT":
                if cell["master"] not in TIE_PINS and others:
                    fail(f"{name}/{pin} drives {net}")
                continue
            ties = [(inst, tie_pin) for inst, tie_pin in others
                    if inst in final.spares and TIE_PINS.get(final.spares[inst]["master"]) == tie_pin]
            strangers = [inst for inst, _ in others if not inst.startswith(group + "_")]
            if net is None or len(ties) != 1 or strangers:
                fail(f"{name}/{pin} is not tied within {group} (net {net})")

    # Group places as the map gives them
    expected = read_map(args.map)
    found = groups(final.spares, lef)
    for group in sorted(set(expected) | set(found)):
        if group not in found:
            fail(f"group {group} of {args.map} is not in {args.final}")
        elif group not in expected:
            fail(f"group {group} is not in {args.map}")
        elif (abs(found[group]["x"] - expected[group][0]) > 0.005 or
              abs(found[group]["y"] - expected[group][1]) > 0.005):
            fail(f"group {group} stands at ({found[group]['x']:.2f}, {found[group]['y']:.2f}), "
                 f"the map gives ({expected[group][0]:.2f}, {expected[group][1]:.2f})")

    if fail.count:
        if fail.count > SHOWN:
            print(f"FAIL: {fail.count - SHOWN} more")
        print(f"spare-cell check: {fail.count} failure(s) in {args.final}")
        sys.exit(1)
    if args.used:
        print(f"spare-cell check: {len(final.spares)} cells in {len(found)} groups unchanged since "
              f"placement, {len(used)} of them used and the others tied and open ({args.final})")
    else:
        print(f"spare-cell check: {len(final.spares)} cells in {len(found)} groups unchanged since "
              f"placement, tied and open ({args.final})")


if __name__ == "__main__":
    main()
