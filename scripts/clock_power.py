#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_power.py
# Clock-tree share of the power check's instance table
# -----------------------------------------------------------------------------
"""Sum the power of the cells that drive clock nets.

Reads the instance table that the sign-off power check writes
(instance, cell, internal, switching, leakage, total in watts) and sums
the tree buffers, the SRAM lead stages, the lane balance stages and the
clock gates. The switching figure of a cell is that of the net it drives,
so the sum holds the clock wires too, but not the registers' clock pins.
"""

import argparse
import csv
import re
import sys

KINDS = [
    ("tree buffers", re.compile(r"^clkbuf_")),
    ("SRAM lead stages", re.compile(r"^sram_g\d+_\w+_lead")),
    ("balance stages", re.compile(r"_balance\d*$")),
]
GATE_CELL = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of each run")
    args = parser.parse_args()

    for path in args.tables:
        sums = {name: [0, 0.0] for name, _ in KINDS}
        sums["clock gates"] = [0, 0.0]
        total = 0.0
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
            if missing:
                sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
            for row in reader:
                rows += 1
                power = float(row["total_w"])
                total += power
                if row["cell"] == GATE_CELL:
                    sums["clock gates"][0] += 1
                    sums["clock gates"][1] += power
                    continue
                for name, pattern in KINDS:
                    if pattern.search(row["instance"]):
                        sums[name][0] += 1
                        sums[name][1] += power
                        break
        if rows == 0:
            sys.exit(f"{path}: no instances")
        clock = sum(value for _, value in sums.values())
        print(path)
        for name, (count, value) in sums.items():
            print(f"  {name:<18} {count:6d} cells  {value * 1e3:8.3f} mW")
        print(f"  {'clock tree':<18} {sum(c for c, _ in sums.values()):6d} cells  {clock * 1e3:8.3f} mW"
              f"  ({100 * clock / total:.1f}% of {total * 1e3:.2f} mW)")


if __name__ == "__main__":
    main()
