#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_off_chain.py
# An ECO netlist with one used spare flop unstitched
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import OUTPUT_PINS, PASS_CELLS, PIN, SCAN_FLOPS, read_netlist  # noqa: E402

GROUP_NAME = re.compile(r"^(spare_g\d+_\d+)_\w+$")


def statement(text, name):
    """Start and end of an instance statement, and its master"""
    match = re.search(r"\n\s*(\w+)\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"spare_off_chain: no instance {name}")
    return match.start() + 1, text.index(");", match.end()) + 2, match.group(1)


def reconnect(text, name, changes):
    """The netlist with some pins of one instance on other nets"""
    start, end, master = statement(text, name)
    pins = dict((pin, net.strip()) for pin, net in PIN.findall(text[start:end]))
    pins.update(changes)
    written = [f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})" for pin, net in pins.items()]
    label = f"{name} " if name.startswith("\\") else name
    return text[:start] + f" {master} {label} (" + ",\n    ".join(written) + ");" + text[end:]


parser = argparse.ArgumentParser(description="An ECO netlist with one used spare flop unstitched")
parser.add_argument("used")
parser.add_argument("in_file")
parser.add_argument("out_file")
args = parser.parse_args()

with open(args.used) as handle:
    used = [row["spare"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
cells, drivers, _ = read_netlist(args.in_file)

loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS and net:
            loads.setdefault(net, []).append((name, pin))


def reaches_chain(net, depth=8):
    """Whether a net leads to a scan input through pass cells"""
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if master in SCAN_FLOPS and pin == "SCD":
            return True
        if depth and PASS_CELLS.match(master) and pin == "A":
            if any(reaches_chain(pins[out], depth - 1) for out in ("X", "Y") if pins.get(out)):
                return True
    return False


# The first used flop that the ECO stitched
flop = None
for name in used:
    master, pins = cells.get(name, ("", {}))
    driver = drivers.get(pins.get("SCD", ""))
    if master in SCAN_FLOPS and isinstance(driver, str) and cells[driver][0] not in ("sg13g2_tiehi", "sg13g2_tielo"):
        flop = name
        break
if flop is None:
    sys.exit(f"spare_off_chain: no used spare flop of {args.used} is stitched in {args.in_file}")

# The next stage takes the flop's scan input, and SCD and SCE go back to
# the group's low tie
pins = cells[flop][1]
scan_in, output = pins["SCD"], pins.get("Q", "")
nexts = [(name, pin) for name, pin in loads.get(output, [])
         if (cells[name][0] in SCAN_FLOPS and pin == "SCD")
         or (PASS_CELLS.match(cells[name][0]) and pin == "A"
             and any(reaches_chain(cells[name][1][out]) for out in ("X", "Y") if cells[name][1].get(out)))]
if not nexts:
    sys.exit(f"spare_off_chain: no chain stage follows {flop}")
low = cells[GROUP_NAME.match(flop).group(1) + "_tielo"][1]["L_LO"]

with open(args.in_file) as handle:
    text = handle.read()
for name, pin in nexts:
    text = reconnect(text, name, {pin: scan_in})
text = reconnect(text, flop, {"SCD": low, "SCE": low})
with open(args.out_file, "w") as handle:
    handle.write(text)
print(f"spare_off_chain: {flop} off its chain")
