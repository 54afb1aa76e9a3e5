#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths traced through a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1")

# Spare flops have no clock and stay off the chains
SPARE_PREFIX = "spare_g"

# Hold repair puts delay cells on shift paths, and repair of the design
# buffers them with cells and pairs of inverters
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate|inv)\w*$")

OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def read_netlist(path):
    """Cells by name, with their pins, the driver of every net, and the
    number of chains"""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]

    width = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", body)
    if not width:
        sys.exit(f"scan_chains: {path} has no scan_out bus")
    chains = int(width.group(1)) + 1

    cells   = {}
    drivers = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.strip()] = (master, connections)
        for pin in OUTPUT_PINS:
            if pin in connections and connections[pin]:
                drivers[connections[pin]] = name.strip()

    # Output ports driven straight by an assign
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        drivers.setdefault(target, ("assign", source))
    return cells, drivers, chains


def trace(chain, cells, drivers):
    """Flops from scan_out back to the first input port, that port, and
    whether the data arrives inverted"""
    net      = f"scan_out[{chain}]"
    flops    = 0
    inverted = False
    seen     = set()
    while True:
        driver = drivers.get(net)
        if driver is None:
            return flops, net or "an open pin", inverted
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        if driver in seen:
            return flops, f"loop at {driver}", inverted
        seen.add(driver)
        master, pins = cells[driver]
        if master in SCAN_FLOPS:
            flops += 1
            net = pins.get("SCD", "")
        elif PASS_CELLS.match(master):
            inverted ^= "_inv_" in master
            net = pins.get("A", "")
        else:
            return flops, f"{master} {driver}", inverted


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths traced through a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    cells, drivers, chains = read_netlist(args.netlist)
    spare_flops = sum(1 for name, (master, _) in cells.items()
                      if master in SCAN_FLOPS and name.startswith(SPARE_PREFIX))
    scan_flops = sum(1 for master, _ in cells.values() if master in SCAN_FLOPS) - spare_flops
    if scan_flops == 0:
        sys.exit(f"scan_chains: no scan flops in {args.netlist}")

    # The trace only reports where each chain starts. The simulation
    # judges the chains, so that a broken one fails there and not here.
    lines = [f"+chains={chains}", f"+scan_flops={scan_flops}"]
    print(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  start")
    for chain in range(chains):
        flops, start, inverted = trace(chain, cells, drivers)
        if start != f"scan_in[{chain}]":
            print(f"scan_chains: chain {chain} does not start at scan_in[{chain}]")
        print(f"{chain:>5}  {flops:>6}  {int(inverted):>8}  {start}")
        lines.append(f"+length_{chain}={flops}")
        lines.append(f"+inverted_{chain}={int(inverted)}")
    print(f"{'all':>5}  {scan_flops:>6}  {'':>8}  scan flops in the netlist")
    print(f"{'spare':>5}  {spare_flops:>6}  {'':>8}  spare flops, off the chains")

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
