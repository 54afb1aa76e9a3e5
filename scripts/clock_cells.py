#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_cells.py
# Table of the cells that the routed step adds: the balance stages of the
# clock tree, by the unit whose registers they clock, and the hold cells
# that the hold repair after the balance adds, by the unit and pin of the
# endpoint they delay. With the instance tables of power check runs, each
# group also gets its power in each run.
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from units import order_key, unit_of  # noqa: E402

BALANCE = re.compile(r"^(lane\d+|common)_(.+)_balance\d+$")
HOLD = re.compile(r"^hold\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Output pin of the cells that a clock or a delayed signal passes through
PASS_OUTPUT = [
    (re.compile(r"^sg13g2_(buf|dlygate|clkbuf)"), "X"),
    (re.compile(r"^sg13g2_(inv|clkinv)"), "Y"),
    (re.compile(r"^sg13g2_s?lgcp"), "GCLK"),
]
PASS_INPUTS = {"A", "CLK"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (name: master) and, for every instance pin, its net; and
    for every net, its instance pins."""
    masters = {}
    net_pins = {}
    pin_net = {}
    section = None
    current = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[unescape(match[1])] = match[2]
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    net_pins[current] = []
                if current is None:
                    continue
                head = line.split("+", 1)[0] if "+ ROUTED" in line or "+ USE" in line else line
                if stripped.startswith("NEW ") or stripped.startswith("+ ROUTED"):
                    continue
                for instance, pin in CONNECTION.findall(head):
                    if instance == "PIN":
                        net_pins[current].append(("PIN", pin))
                        continue
                    instance = unescape(instance)
                    if instance in masters:
                        net_pins[current].append((instance, pin))
                        pin_net[(instance, pin)] = current
                if line.rstrip().endswith(";"):
                    current = None
    if not masters or not net_pins:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section read")
    return masters, net_pins, pin_net


def output_pin(master):
    for pattern, pin in PASS_OUTPUT:
        if pattern.match(master):
            return pin
    return None


def endpoints(name, masters, net_pins, pin_net, passing):
    """Instance pins reached from the output of a cell, through the cells
    that the test 'passing' lets through."""
    found = []
    seen = set()
    todo = [name]
    while todo:
        cell = todo.pop()
        if cell in seen:
            continue
        seen.add(cell)
        pin = output_pin(masters[cell])
        if pin is None:
            raise SystemExit(f"{cell}: no output pin known for {masters[cell]}")
        net = pin_net.get((cell, pin))
        if net is None:
            raise SystemExit(f"{cell}: output {pin} on no net")
        for sink, sink_pin in net_pins[net]:
            if sink == cell and sink_pin == pin:
                continue
            if sink != "PIN" and sink_pin in PASS_INPUTS and passing(sink):
                todo.append(sink)
            else:
                found.append((sink, sink_pin))
    return found


def read_power(path):
    power = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"{path}: not an instance table")
        column = header.index("total_w")
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            power[unescape(fields[0])] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--before", required=True, help="DEF of the routed layout before the balance")
    parser.add_argument("--power", nargs="*", default=[], metavar="RUN=TABLE",
                        help="instance table of a power check run, under a name")
    args = parser.parse_args()

    masters, net_pins, pin_net = read_def(args.final)
    before, _, _ = read_def(args.before)
    runs = []
    for item in args.power:
        run, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"--power {item}: give RUN=TABLE")
        runs.append((run, read_power(path)))

    def power_of(names, power):
        missing = [name for name in names if name not in power]
        if missing:
            raise SystemExit(f"{len(missing)} cells missing from an instance table, first {missing[0]}")
        return sum(power[name] for name in names) * 1e3

    # -------------------------------------------------------------------------
    # Balance stages
    # -------------------------------------------------------------------------

    stages = sorted(name for name in masters if BALANCE.match(name))
    clock_cells = {name for name in masters if output_pin(masters[name]) and not HOLD.match(name)}
    groups = defaultdict(list)
    for name in stages:
        region, tag = BALANCE.match(name).groups()
        reached = endpoints(name, masters, net_pins, pin_net, lambda cell: cell in clock_cells)
        units = {unit_of(sink) for sink, pin in reached if sink != "PIN"}
        kind = "fine gate" if re.match(r"scheduler_(stage\d|sums|fifo)$", tag) else \
            "scheduler gate" if tag.startswith("scheduler") else \
            "leaf group" if tag.startswith("group") else "leaf"
        unit = units.pop() if len(units) == 1 else "several units"
        groups[(region, unit, kind)].append(name)

    print("Balance stages of the routed step, by the registers they clock")
    header = f"  {'Region':<7} {'Unit':<20} {'Kind':<15} {'Stages':>6}  {'Cells':<40}"
    header += "".join(f" {run + ' mW':>9}" for run, _ in runs)
    print(header)
    for key in sorted(groups, key=lambda item: (item[0], order_key(item[1]), item[2])):
        names = groups[key]
        cells = Counter(masters[name].replace("sg13g2_", "") for name in names)
        text = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        line = f"  {key[0]:<7} {key[1]:<20} {key[2]:<15} {len(names):>6}  {text:<40}"
        line += "".join(f" {power_of(names, power):9.3f}" for _, power in runs)
        print(line)
    cells = Counter(masters[name].replace("sg13g2_", "") for name in stages)
    text = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    line = f"  {'total':<7} {'':<20} {'':<15} {len(stages):>6}  {text:<40}"
    line += "".join(f" {power_of(stages, power):9.3f}" for _, power in runs)
    print(line)

    # -------------------------------------------------------------------------
    # Hold cells added after the balance
    # -------------------------------------------------------------------------

    added = sorted(name for name in masters if HOLD.match(name) and name not in before)
    all_hold = [name for name in masters if HOLD.match(name)]
    heads = [name for name in added
             if not any(HOLD.match(source) and source in added
                        for source, pin in net_pins[pin_net[(name, "A")]] if pin == "X")]
    table = defaultdict(list)
    for head in heads:
        ends = endpoints(head, masters, net_pins, pin_net, lambda cell: HOLD.match(cell) is not None)
        units = sorted({unit_of(sink) if sink != "PIN" else "port" for sink, pin in ends})
        pins = sorted({pin if sink != "PIN" else "port" for sink, pin in ends})
        members = [head]
        todo = [head]
        while todo:
            cell = todo.pop()
            net = pin_net[(cell, "X")]
            for sink, pin in net_pins[net]:
                if sink in added and pin == "A" and sink not in members:
                    members.append(sink)
                    todo.append(sink)
        key = (" + ".join(units), "/".join(pins))
        table[key].extend(members)

    counted = sum(len(names) for names in table.values())
    if counted != len(added):
        raise SystemExit(f"{counted} of {len(added)} hold cells traced to an endpoint")
    print()
    print(f"Hold cells added after the balance: {len(added)} (of {len(all_hold)} hold cells in the layout),")
    print("by the unit and pin of the endpoints they delay")
    header = f"  {'Unit':<28} {'Pin':<10} {'Cells':>5}  {'Kinds':<40}"
    header += "".join(f" {run + ' mW':>9}" for run, _ in runs)
    print(header)
    for key in sorted(table, key=lambda item: (order_key(item[0]), item)):
        names = table[key]
        cells = Counter(masters[name].replace("sg13g2_", "") for name in names)
        text = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        line = f"  {key[0]:<28} {key[1]:<10} {len(names):>5}  {text:<40}"
        line += "".join(f" {power_of(names, power):9.3f}" for _, power in runs)
        print(line)
    if added:
        line = f"  {'total':<28} {'':<10} {len(added):>5}  {'':<40}"
        line += "".join(f" {power_of(added, power):9.3f}" for _, power in runs)
        print(line)


if __name__ == "__main__":
    main()
