#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths traced through a netlist
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1")

# Spare flops have no clock and stay off the chains, unless an ECO uses them
SPARE_PREFIX = "spare_g"
TIE_CELLS    = ("sg13g2_tiehi", "sg13g2_tielo")
SHOWN        = 10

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


def read_used(path):
    """Names of the spare cells that an ECO uses, in the order listed"""
    try:
        with open(path) as handle:
            rows = csv.DictReader(line for line in handle if not line.startswith("#"))
            if rows.fieldnames is None or "spare" not in rows.fieldnames:
                sys.exit(f"scan_chains: {path} has no spare column")
            return [row["spare"].strip() for row in rows]
    except OSError as error:
        sys.exit(f"scan_chains: cannot read {path}: {error.strerror}")


def trace(chain, cells, drivers):
    """Flops from scan_out back to the first input port, that port, and
    whether the data arrives inverted"""
    net      = f"scan_out[{chain}]"
    flops    = []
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
            flops.append(driver)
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
    parser.add_argument("--used", help="spare cells used by an ECO (CSV)")
    args = parser.parse_args()

    cells, drivers, chains = read_netlist(args.netlist)
    spares = {name for name, (master, _) in cells.items()
              if master in SCAN_FLOPS and name.startswith(SPARE_PREFIX)}
    failures = []

    # Spare flops of the used list
    listed = read_used(args.used) if args.used else []
    used = set()
    for name in listed:
        if name in used:
            failures.append(f"{name} is listed twice in {args.used}")
        elif name not in cells:
            failures.append(f"{name} of {args.used} is not in {args.netlist}")
        elif name in spares:
            used.add(name)

    scan_flops = sum(1 for master, _ in cells.values() if master in SCAN_FLOPS) - len(spares) + len(used)
    if scan_flops == 0:
        sys.exit(f"scan_chains: no scan flops in {args.netlist}")

    # The trace only reports where each chain starts. The simulation
    # judges the chains, so that a broken one fails there and not here.
    lines = [f"+chains={chains}", f"+scan_flops={scan_flops}"]
    found = {}
    print(f"{'chain':>5}  {'flops':>6}  {'inverted':>8}  start")
    for chain in range(chains):
        flops, start, inverted = trace(chain, cells, drivers)
        if start != f"scan_in[{chain}]":
            print(f"scan_chains: chain {chain} does not start at scan_in[{chain}]")
        print(f"{chain:>5}  {len(flops):>6}  {int(inverted):>8}  {start}")
        lines.append(f"+length_{chain}={len(flops)}")
        lines.append(f"+inverted_{chain}={int(inverted)}")
        for name in flops:
            if name in spares:
                found.setdefault(name, []).append(chain)
    print(f"{'all':>5}  {scan_flops:>6}  {'':>8}  scan flops in the netlist")
    print(f"{'spare':>5}  {len(spares) - len(used):>6}  {'':>8}  spare flops, off the chains")
    if args.used:
        on_chains = sum(1 for name in used if name in found)
        print(f"{'used':>5}  {on_chains:>6}  {'':>8}  used spare flops on the chains, of {len(used)} listed")

    # Each used flop on one chain with its scan pins off the ties, and
    # every other spare flop off the chains
    for name in sorted(spares):
        chains_found = found.get(name, [])
        if name not in used:
            if chains_found:
                failures.append(f"{name} is on chain {chains_found[0]} but is no used spare")
            continue
        if not chains_found:
            failures.append(f"{name} is used but on no chain")
        elif len(chains_found) > 1:
            failures.append(f"{name} is on chains {', '.join(map(str, chains_found))}")
        pins = cells[name][1]
        for pin in ("SCD", "SCE"):
            net    = pins.get(pin, "")
            driver = drivers.get(net)
            if not net:
                failures.append(f"{name}/{pin} is open")
            elif isinstance(driver, str) and cells[driver][0] in TIE_CELLS:
                failures.append(f"{name}/{pin} is still tied by {driver} (net {net})")

    if failures:
        for message in failures[:SHOWN]:
            print(f"FAIL: {message}")
        if len(failures) > SHOWN:
            print(f"FAIL: {len(failures) - SHOWN} more")
        sys.exit(f"scan_chains: {len(failures)} failure(s) in {args.netlist}")

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
