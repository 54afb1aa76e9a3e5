#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py
# Sign-off power by unit and by class
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from units import lane_of, order_key, unit_of

SHARED_TREE = "clock tree, shared"
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
DATA_PINS = {"D"}
TREE_KINDS = [
    ("tree buffers", re.compile(r"^clkbuf_")),
    ("SRAM lead stages", re.compile(r"^sram_g\d+_\w+_lead\d*$")),
    ("balance stages", re.compile(r"_balance\d*$")),
]


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------

def read_instances(path):
    cells = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cells[row["instance"]] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "total": float(row["total_w"]),
            }
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


def read_groups(path):
    """Cells whose outputs carry a clock, the registers and SRAMs, and the
    clocks with their periods."""
    clock_cells, sequential, clocks = set(), set(), {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
            clock_cells.add(words[2])
        elif len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
            sequential.add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = float(words[2])
    if not clock_cells or not sequential:
        sys.exit(f"{path}: no clock or sequential groups")
    return clock_cells, sequential, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path, wanted):
    """Transitions per second of the pins named in wanted (instance, pin)."""
    rates = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if not match:
            continue
        name = match[1].replace("\\", "")
        instance, _, pin = name.rpartition(".")
        if (instance, pin) in wanted:
            rates[(instance, pin)] = float(match[2])
    return rates


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_directions(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match[1], None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match[1].split("[")[0]
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match[1] == "output":
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_concatenation(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [part for part in re.split(r",\s*", text[1:-1].strip())]


def read_netlist(path, cells):
    """Pins of every instance, as (pin, net) pairs, and the top-level ports."""
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in match[5].split(","):
            name = name.strip()
            if match[2]:
                high, low = int(match[3]), int(match[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match[1]
            else:
                ports[name] = match[1]

    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    for match in statement.finditer(text):
        kind, name = match[1], net_name(match[2])
        if kind in ("module", "input", "output", "wire", "assign") or name not in cells:
            continue
        connected = []
        for pin in connection.finditer(match[3]):
            bits = split_concatenation(pin[2])
            if len(bits) == 1:
                if bits[0].strip():
                    connected.append((pin[1], net_name(bits[0])))
                continue
            for index, bit in enumerate(bits):
                bit = bit.strip()
                if bit and not re.match(r"\d+'[bh]", bit):
                    connected.append((f"{pin[1]}[{len(bits) - 1 - index}]", net_name(bit)))
        pins[name] = connected
    return pins, ports


# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------

def normalize(weights):
    total = sum(weights.values())
    if total <= 0:
        return {}
    return {key: value / total for key, value in weights.items() if value / total >= 1e-4}


def add_into(target, source, scale=1.0):
    for key, value in source.items():
        target[key] = target.get(key, 0.0) + value * scale


class Graph:
    def __init__(self, pins, ports, cells, outputs):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs_of = defaultdict(list)
        self.inputs_of = defaultdict(list)
        for name, connected in pins.items():
            cell = cells[name]["cell"]
            for pin, net in connected:
                if pin.split("[")[0] in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                    self.outputs_of[name].append(net)
                else:
                    self.sinks[net].append((name, pin))
                    self.inputs_of[name].append((pin, net))
        for port, direction in ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PORT", port))
            else:
                self.sinks[port].append(("PORT", port))


def order_down(names, successors):
    """Names in an order where each comes after every successor in names."""
    done, order = set(), []
    for start in names:
        if start in done:
            continue
        stack = [(start, iter(successors(start)))]
        done.add(start)
        while stack:
            node, children = stack[-1]
            for child in children:
                if child in names and child not in done:
                    done.add(child)
                    stack.append((child, iter(successors(child))))
                    break
            else:
                stack.pop()
                order.append(node)
    return order


def port_unit(port):
    if port.startswith("stream_"):
        return "readout"
    if port.startswith("ring_out"):
        return "ring node"
    return "top"


def logic_units(graph, logic, owner):
    """Unit shares of every logic cell, by the registers its outputs reach.
    Data pins count first. A cell that reaches only scan, reset or enable
    pins takes their owners."""
    def successors(name):
        for net in graph.outputs_of[name]:
            for sink, _ in graph.sinks[net]:
                yield sink

    shares = {}
    for name in order_down(logic, successors):
        data, other = {}, {}
        for net in graph.outputs_of[name]:
            for sink, pin in graph.sinks[net]:
                if sink == "PORT":
                    add_into(data, {port_unit(pin): 1.0})
                elif sink in logic:
                    first, second = shares[sink]
                    if first:
                        add_into(data, first)
                    elif second:
                        add_into(other, second)
                elif sink in owner:
                    target = data if pin in DATA_PINS or owner[sink][1] == "sram" else other
                    add_into(target, {owner[sink][0]: 1.0})
        shares[name] = (normalize(data), normalize(other))
    return {name: (first or second or {"top": 1.0}) for name, (first, second) in shares.items()}


def logic_sources(graph, logic, source_of):
    """Shares of every logic cell by the register groups, SRAMs and ports
    that feed it."""
    def predecessors(name):
        for _, net in graph.inputs_of[name]:
            driver = graph.driver.get(net)
            if driver:
                yield driver[0]

    shares = {}
    for name in order_down(logic, predecessors):
        weights = {}
        for pin, net in graph.inputs_of[name]:
            driver = graph.driver.get(net)
            if driver is None:
                continue
            if driver[0] in logic:
                add_into(weights, shares[driver[0]])
            elif driver[0] == "PORT":
                add_into(weights, {"port " + driver[1].split("[")[0]: 1.0})
            elif driver[0] in source_of:
                add_into(weights, {source_of[driver[0]]: 1.0})
        shares[name] = normalize(weights)
    return shares


def tree_units(graph, clock_cells, owner):
    """Unit of every clock cell from the registers and SRAMs below it, and
    the register clock pins that each cell drives itself."""
    leaves = {}
    direct = {}

    def successors(name):
        for net in graph.outputs_of[name]:
            for sink, _ in graph.sinks[net]:
                yield sink

    for name in order_down(clock_cells, successors):
        below, count = set(), 0
        pure = True
        for net in graph.outputs_of[name]:
            for sink, pin in graph.sinks[net]:
                if sink in clock_cells:
                    below |= leaves[sink]
                    pure = False
                elif sink in owner and pin in CLOCK_PINS:
                    below.add(owner[sink][0])
                    count += 1
                else:
                    pure = False
        leaves[name] = below
        direct[name] = (count, pure)

    units = {}
    for name, below in leaves.items():
        lanes = {lane_of(unit) for unit in below}
        if len(below) == 1:
            units[name] = next(iter(below))
        elif len(lanes) == 1 and None not in lanes:
            units[name] = f"lane {lanes.pop()} other"
        else:
            units[name] = SHARED_TREE
    return units, direct


# -----------------------------------------------------------------------------
# Register clock fit
# -----------------------------------------------------------------------------

def fit_line(points):
    """Least-squares line through (x, y) points: intercept, slope, r squared."""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    syy = sum((y - mean_y) ** 2 for _, y in points)
    slope = sxy / sxx if sxx else 0.0
    intercept = mean_y - slope * mean_x
    r2 = sxy * sxy / (sxx * syy) if sxx and syy else 0.0
    return intercept, slope, r2


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def rtl_name(instance, spares):
    name = spares.get(instance, instance)
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and by class.")
    parser.add_argument("--run", required=True, help="folder of the sign-off run with power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--spares", help="CSV of the used spare cells and the RTL names they took")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, for pin directions")
    parser.add_argument("--figures", help="JSON of the main figures to write")
    parser.add_argument("--flops", help="table of every register's power to write")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.load(open(run / "report.json"))["figures"]
    cells = read_instances(run / "power" / "instances.tsv")
    clock_cells, sequential, clocks = read_groups(run / "power" / "clocks.log")
    outputs = read_directions(args.liberty)
    pins, ports = read_netlist(args.netlist, cells)

    # Spare flops that the metal change used carry the RTL name they took
    spares = {}
    if args.spares:
        with open(args.spares, newline="") as handle:
            rows = [line for line in handle if not line.startswith("#")]
        for row in csv.DictReader(rows):
            if "." in row["function"]:
                spares[row["spare"]] = row["function"]

    # -------------------------------------------------------------------------
    # Classes as the sign-off report has them
    # -------------------------------------------------------------------------

    def total(names):
        return sum(cells[name]["total"] for name in names)

    macros = {name for name in sequential if cells[name]["cell"].startswith("RM_")}
    registers = sequential - macros
    all_power = total(cells)
    tree_power = total(clock_cells)
    check = [("power_mw", all_power), ("clock_power_mw", tree_power),
             ("sequential_power_mw", total(registers)), ("macro_power_mw", total(macros)),
             ("combinational_power_mw", all_power - tree_power - total(sequential))]
    print("Sign-off figures, rebuilt from the instance table")
    worst = 0.0
    for key, value in check:
        signoff = report[key]
        worst = max(worst, abs(value * 1e3 - signoff) / signoff)
        print(f"  {key:<24} {value * 1e3:9.3f} mW   report {signoff:9.3f} mW")
    print("  The clock tree is every cell with a clock on an output pin, as the sign-off clock")
    print(f"  listing names them ({len(clock_cells)} cells), summed over internal, switching and leakage power.")
    if worst > 0.01:
        sys.exit(f"the instance table misses the report by {100 * worst:.2f}%")

    # -------------------------------------------------------------------------
    # Register clock energy
    # -------------------------------------------------------------------------

    wanted = {(name, pin) for name in registers for pin in ("CLK", "Q")}
    rates = read_activity(run / "activity" / "activity.tcl", wanted)
    points = defaultdict(list)
    still = defaultdict(list)
    clock_hz = {}
    for name in registers:
        frequency = rates.get((name, "CLK"), 0.0) / 2
        clock_hz[name] = frequency
        if frequency == 0:
            continue
        energy = cells[name]["internal"] / frequency
        toggles = rates.get((name, "Q"), 0.0) / frequency
        points[cells[name]["cell"]].append((toggles, energy))
        if toggles == 0:
            still[cells[name]["cell"]].append(energy)

    core_hz = 1.0 / clocks["core_clk"]
    ring_hz = 1.0 / clocks["ring_clk"]
    print()
    print("Register internal energy per clock cycle against Q transitions per cycle (least squares)")
    print(f"  {'Cell':<18} {'Clocked':>7} {'Clock fJ':>9} {'fJ/toggle':>9} {'R2':>5} {'Still':>6} "
          f"{'Still fJ':>9} {'uW @' + format(core_hz / 1e6, '.0f'):>8}")
    fits = {}
    for cell, cell_points in sorted(points.items()):
        intercept, slope, r2 = fit_line(cell_points)
        fits[cell] = (intercept, slope)
        mean_still = sum(still[cell]) / len(still[cell]) if still[cell] else float("nan")
        print(f"  {cell:<18} {len(cell_points):>7} {intercept * 1e15:9.2f} {slope * 1e15:9.2f} {r2:5.2f} "
              f"{len(still[cell]):>6} {mean_still * 1e15:9.2f} {intercept * core_hz * 1e6:8.3f}")
    unclocked = [name for name in registers if clock_hz[name] == 0]
    print(f"  {len(unclocked)} registers have no clock (unused spare flops), "
          f"{total(unclocked) * 1e3:.4f} mW")

    # The clock part of a register is the intercept at its own clock rate,
    # and its data part the slope at its Q rate with the Q net's switching
    clock_part, data_part = {}, {}
    for name in registers:
        intercept, slope = fits.get(cells[name]["cell"], (0.0, 0.0))
        clock_part[name] = intercept * clock_hz[name]
        data_part[name] = (slope * rates.get((name, "Q"), 0.0) + cells[name]["switching"]
                           + cells[name]["leakage"])

    # -------------------------------------------------------------------------
    # Owners of registers, SRAMs and clock cells
    # -------------------------------------------------------------------------

    owner = {}
    for name in registers:
        owner[name] = (unit_of(rtl_name(name, spares)), "register")
    for name in macros:
        owner[name] = (unit_of(name), "sram")
    graph = Graph(pins, ports, cells, outputs)
    tree_unit, direct = tree_units(graph, clock_cells, owner)
    logic = {name for name in cells if name not in sequential and name not in clock_cells and name in pins}
    logic_unit = logic_units(graph, logic, owner)

    # -------------------------------------------------------------------------
    # By unit
    # -------------------------------------------------------------------------

    columns = ["clock", "registers", "reg_clock", "logic", "sram"]
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name in clock_cells:
        table[tree_unit[name]]["clock"] += cells[name]["total"]
    for name in registers:
        unit = owner[name][0]
        table[unit]["registers"] += cells[name]["total"]
        table[unit]["reg_clock"] += clock_part[name]
        if clock_hz[name] > 0:
            counts[unit] += 1
    for name in macros:
        table[owner[name][0]]["sram"] += cells[name]["total"]
    for name in logic:
        for unit, share in logic_unit[name].items():
            table[unit]["logic"] += cells[name]["total"] * share
    def row_total(row):
        return sum(value for column, value in row.items() if column != "reg_clock")

    leftover = all_power - sum(row_total(row) for row in table.values())
    table["top"]["logic"] += leftover

    print()
    print("Power by unit (mW). Clock cells go to the unit of every register below them, to the lane")
    print("where they feed several units of one lane, and to the shared row otherwise. Logic goes to")
    print("the units of the registers its outputs reach, split evenly between them. Reg clock is the")
    print("part of the registers' power that the fit above puts on their clock pins.")
    header = f"  {'Unit':<20} {'Regs':>6} {'Clock':>8} {'Regs mW':>8} {'Reg clk':>8} {'Logic':>8} {'SRAM':>8} {'Total':>8}"
    print(header)
    units = sorted(table, key=lambda unit: (unit == SHARED_TREE, order_key(unit)))
    sums = defaultdict(float)
    for unit in units:
        row = table[unit]
        for column in columns:
            sums[column] += row[column]
        print(f"  {unit:<20} {counts[unit]:>6} " + " ".join(f"{row[column] * 1e3:8.3f}" for column in columns)
              + f" {row_total(row) * 1e3:8.3f}")
    print(f"  {'total':<20} {sum(counts.values()):>6} " + " ".join(f"{sums[column] * 1e3:8.3f}" for column in columns)
          + f" {row_total(sums) * 1e3:8.3f}")

    # -------------------------------------------------------------------------
    # By class
    # -------------------------------------------------------------------------

    reg_clock = sum(clock_part.values())
    reg_total = total(registers)
    classes = [("clock tree", len(clock_cells), tree_power),
               ("register internal clock", sum(counts.values()), reg_clock),
               ("other register", len(registers), reg_total - reg_clock),
               ("other logic", len(logic), all_power - tree_power - reg_total - total(macros))]
    for name in sorted(macros, key=lambda name: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", name)]):
        classes.append((f"SRAM {name.rsplit('.', 1)[0]}", 1, cells[name]["total"]))
    print()
    print("Power by class (mW)")
    print(f"  {'Class':<44} {'Cells':>7} {'mW':>8} {'Share':>7}")
    for label, count, power in classes:
        print(f"  {label:<44} {count:>7} {power * 1e3:8.3f} {100 * power / all_power:6.1f}%")
    print(f"  {'total':<44} {len(cells):>7} {all_power * 1e3:8.3f} {100.0:6.1f}%")

    print()
    print("Clock tree by kind (mW)")
    kinds = defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        if cells[name]["cell"].startswith("sg13g2_slgcp"):
            kind = "unit clock gates"
        else:
            kind = next((label for label, pattern in TREE_KINDS if pattern.search(name)), "other")
        kinds[kind][0] += 1
        kinds[kind][1] += cells[name]["total"]
    for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"  {kind:<20} {count:>6} cells {power * 1e3:8.3f}")

    # Leaf cells drive register clock pins and nothing else. Their power per
    # pin is what a fine gate stops below it, wires and pins included.
    leaf_power = sum(cells[name]["total"] for name, (count, pure) in direct.items() if pure and count)
    leaf_pins = sum(count for count, pure in direct.values() if pure and count)
    leaf_uw = leaf_power / leaf_pins * 1e6 if leaf_pins else 0.0
    print(f"  leaf cells: {sum(1 for count, pure in direct.values() if pure and count)} driving "
          f"{leaf_pins} register and SRAM clock pins alone, {leaf_power * 1e3:.3f} mW, {leaf_uw:.3f} uW a pin")

    # -------------------------------------------------------------------------
    # Register table and figures
    # -------------------------------------------------------------------------

    if args.flops:
        groups = {name: re.sub(r"\[\d+\]$", "", rtl_name(name, spares)) for name in registers}
        members = defaultdict(int)
        for name in registers:
            members[groups[name]] += 1
        source_of = dict(groups)
        source_of.update({name: name for name in macros})
        behind = defaultdict(float)
        for name, shares in logic_sources(graph, logic, source_of).items():
            for source, share in shares.items():
                behind[source] += cells[name]["total"] * share
        with open(args.flops, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t")
            writer.writerow(["flop", "unit", "cell", "clock_mhz", "total_w", "clock_w", "data_w", "logic_behind_w"])
            for name in sorted(registers):
                writer.writerow([rtl_name(name, spares), owner[name][0], cells[name]["cell"],
                                 f"{clock_hz[name] / 1e6:.3f}", f"{cells[name]['total']:.6e}",
                                 f"{clock_part[name]:.6e}", f"{data_part[name]:.6e}",
                                 f"{behind[groups[name]] / members[groups[name]]:.6e}"])

    if args.figures:
        main_cell = max(points, key=lambda cell: len(points[cell]))
        figures = {
            "power_mw": report["power_mw"],
            "clock_tree_mw": tree_power * 1e3,
            "register_clock_mw": reg_clock * 1e3,
            "register_other_mw": (reg_total - reg_clock) * 1e3,
            "logic_mw": (all_power - tree_power - reg_total - total(macros)) * 1e3,
            "sram_mw": total(macros) * 1e3,
            "register_cell": main_cell,
            "register_clock_fj": fits[main_cell][0] * 1e15,
            "register_toggle_fj": fits[main_cell][1] * 1e15,
            "registers_clocked": sum(counts.values()),
            "leaf_clock_uw_per_register": leaf_uw,
            "core_clock_hz": core_hz,
            "ring_clock_hz": ring_hz,
        }
        with open(args.figures, "w") as handle:
            json.dump(figures, handle, indent=2)


if __name__ == "__main__":
    main()
