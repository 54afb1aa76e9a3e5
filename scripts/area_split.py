#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_split.py
# Standard-cell area by unit, cell type and layout class
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_layout import GROUP_NAME, read_lef  # noqa: E402
from units import order_key, unit_of  # noqa: E402

SHOWN = 10

# -----------------------------------------------------------------------------
# Cell types
# -----------------------------------------------------------------------------

# The kit has no adder cell, so XOR and XNOR stand for the adders
TYPES = [
    ("registers, non-scan", re.compile(r"^sg13g2_(dfr|dl[hl])")),
    ("registers, scan",     re.compile(r"^sg13g2_sdf")),
    ("clock gates",         re.compile(r"^sg13g2_s?lgcp")),
    ("multiplexers",        re.compile(r"^sg13g2_mux")),
    ("AND-OR gates",        re.compile(r"^sg13g2_(a\d+oi?|o\d+ai?)_")),
    ("logic gates",         re.compile(r"^sg13g2_(n?and|n?or)\d+b?_")),
    ("adders (XOR, XNOR)",  re.compile(r"^sg13g2_xn?or")),
    ("buffers, inverters",  re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")),
]
OTHER_TYPE = "others"

SCAN_TWINS = {"sg13g2_dfrbpq_1": {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1"},
              "sg13g2_dfrbp_1":  {"sg13g2_sdfrbp_1"}}
FILL       = re.compile(r"^sg13g2_(fill|decap)_")
GATE       = re.compile(r"^sg13g2_s?lgcp_")
FINE_GATE  = re.compile(r"g_stage_gate\[\d+\]|u_sums_gate|u_fifo_gate")

# -----------------------------------------------------------------------------
# Layout classes
# -----------------------------------------------------------------------------

# Cells that the flow adds, by the name it gives them. Clock gates, tree
# buffers and resized cells are decided apart, from the masters and nets.
ADDED = [
    ("spare cells",                    GROUP_NAME),
    ("balance stages",                 re.compile(r"^(lane\d+|common)_.+_balance\d+$")),
    ("SRAM lead cells",                re.compile(r"^sram_g\d+_\w+_lead\d*$")),
    ("port buffers",                   re.compile(r"^(input|output)\d+$|^input_(scan_en|test_mode)\d*$")),
    ("repair buffers",                 re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire|split)\d+$")),
    ("logic rebuilt by repair",        re.compile(r"^remap\d+$")),
    ("hold cells",                     re.compile(r"^hold\d+$")),
    ("antenna diodes",                 re.compile(r"^ANTENNA_\w+$")),
]
TREE_BUFFER = re.compile(r"^clkbuf_")
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}

ROWS = [
    "synthesized cells, at synthesized size",
    "synthesized cells taken out at placement",
    "synthesized cells taken out later",
    "scan swap, growth of the registers",
    "resized by repair, up",
    "resized by repair, down",
    "spare cells",
    "clock gates",
    "tree buffers, root and ungated",
    "tree buffers below unit gates",
    "tree buffers below fine gates",
    "balance stages",
    "SRAM lead cells",
    "port buffers",
    "tie cells split at placement",
    "repair buffers inserted at placement",
    "repair buffers inserted later",
    "logic rebuilt by repair",
    "hold cells",
    "antenna diodes",
    "unclassified",
]

OUTPUT_PINS = {"X", "Y", "GCLK"}


def fail(message):
    sys.exit(f"area_split: {message}")


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match[1]) if match else 0


def cell_type(master):
    for name, pattern in TYPES:
        if pattern.search(master):
            return name
    return OTHER_TYPE


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")


def read_netlist(path, lef):
    """Masters of the synthesized cells, and for each cell its input and
    output nets"""
    masters, inputs, outputs = {}, {}, {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match[1] not in ("module", "input", "output", "wire"):
                name = match[2].lstrip("\\")
                masters[name] = match[1]
                inputs[name], outputs[name] = [], []
                continue
            if name is None:
                continue
            match = CONNECTION.match(line)
            if match:
                pin = match[1]
                nets = [token.rstrip() for token in NET_TOKEN.findall(match[2])]
                pins = lef[masters[name]]["pins"] if masters[name] in lef else {}
                output = pins.get(pin) == "OUTPUT" if pins else "DOUT" in pin
                (outputs if output else inputs)[name].extend(nets)
            if line.strip() == ");":
                name = None
    if not masters:
        fail(f"{path}: no cells read")
    return masters, inputs, outputs


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, nets):
    """Masters of the components, and with nets, the driver of every net
    and the net on every input pin A and CLK"""
    masters, driver, input_net = {}, {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and nets:
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                if not nets:
                    break
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match[1].replace("\\", "")] = match[2]
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = stripped[2 + len(stripped.split()[1]):]
            elif current is not None:
                text = line
            else:
                continue
            head, plus, _ = text.partition("+")
            for instance, pin in PIN_PAIR.findall(head):
                instance = instance.replace("\\", "")
                if instance == "PIN":
                    driver[current] = ("PIN", pin)
                elif pin in OUTPUT_PINS:
                    driver[current] = (instance, pin)
                elif pin in ("A", "CLK"):
                    input_net[(instance, pin)] = current
            if plus or line.rstrip().endswith(";"):
                current = None
    if not masters:
        fail(f"{path}: no COMPONENTS section read")
    if nets and not driver:
        fail(f"{path}: no NETS section read")
    return masters, driver, input_net


# -----------------------------------------------------------------------------
# Units of the synthesized cells
# -----------------------------------------------------------------------------

def assign_units(masters, inputs, outputs):
    """Unit of every synthesized cell. A named cell takes the unit of its
    name. A cell that synthesis left unnamed takes the unit that most of the
    named cells its output reaches belong to, else that of its inputs."""
    named = {name: unit_of(name) for name in masters if not name.startswith("_")}
    loads = defaultdict(list)
    drivers = {}
    for name, nets in inputs.items():
        for net in nets:
            loads[net].append(name)
    for name, nets in outputs.items():
        for net in nets:
            drivers[net] = name

    votes = {}
    for start in masters:
        if start in named or start in votes:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in votes and not expanded:
                continue
            sinks = [sink for net in outputs[cell] for sink in loads[net]]
            if not expanded:
                votes[cell] = None
                stack.append((cell, True))
                stack.extend((sink, False) for sink in sinks if sink not in named and sink not in votes)
                continue
            tally = Counter()
            for sink in sinks:
                if sink in named:
                    tally[named[sink]] += 1.0
                elif votes.get(sink):
                    share = sum(votes[sink].values())
                    for unit, weight in votes[sink].items():
                        tally[unit] += weight / share
            votes[cell] = tally

    units = dict(named)
    for cell, tally in votes.items():
        if tally:
            units[cell] = max(sorted(tally), key=lambda unit: (tally[unit], -order_key(unit)))
    for cell in masters:
        if cell in units:
            continue
        tally = Counter()
        for net in inputs[cell]:
            source = drivers.get(net)
            if source in units:
                tally[units[source]] += 1
        units[cell] = max(sorted(tally), key=lambda unit: tally[unit]) if tally else "top"
    return units


# -----------------------------------------------------------------------------
# Classes of a layout
# -----------------------------------------------------------------------------

def branch_of(cell, masters, driver, input_net, memo):
    """Gate above a tree buffer: None for the root tree, else its name"""
    path = []
    found = None
    while True:
        if cell in memo:
            found = memo[cell]
            break
        path.append(cell)
        pin = "CLK" if GATE.match(masters[cell]) else "A"
        net = input_net.get((cell, pin))
        source = driver.get(net) if net else None
        if source is None or source[0] == "PIN" or len(path) > 80:
            break
        above = source[0]
        if GATE.match(masters.get(above, "")):
            found = above
            break
        cell = above
    for name in path:
        memo[name] = found
    return found


def split_layout(path, synth, sizes, placed=None):
    """Count and area of each layout class. placed holds the masters of the
    placed layout, which tells the repair buffers of placement from later
    ones in a final layout."""
    masters, _, _ = read_def(path, nets=False)
    has_tree = any(TREE_BUFFER.match(name) for name in masters)
    if has_tree:
        masters, driver, input_net = read_def(path, nets=True)

    macros = {master for master in synth.values() if master not in sizes}
    unknown = sorted({master for master in masters.values() if master not in sizes and master not in macros})
    if unknown:
        fail(f"{path}: no size in the LEF for {', '.join(unknown)}")

    rows = {row: [0, 0.0] for row in ROWS}
    unclassified = []
    fill = [0, 0.0]
    memo = {}

    def add(row, count, area):
        rows[row][0] += count
        rows[row][1] += area

    for name, master in synth.items():
        if master not in sizes or GATE.match(master):
            continue
        add("synthesized cells, at synthesized size", 1, sizes[master])
        if name not in masters:
            row = "synthesized cells taken out at placement" if placed is None or name not in placed \
                else "synthesized cells taken out later"
            add(row, -1, -sizes[master])

    for name, master in masters.items():
        if master not in sizes:
            continue
        area = sizes[master]
        if FILL.match(master):
            fill[0] += 1
            fill[1] += area
            continue
        if name in synth:
            before = synth[name]
            if GATE.match(before):
                add("clock gates", 1, area)
            elif master == before:
                pass
            elif master in SCAN_TWINS.get(before, ()):
                add("scan swap, growth of the registers", 1, area - sizes[before])
            elif (drive(master), area) > (drive(before), sizes[before]):
                add("resized by repair, up", 1, area - sizes[before])
            else:
                add("resized by repair, down", 1, area - sizes[before])
            continue
        if TREE_BUFFER.match(name):
            gate = branch_of(name, masters, driver, input_net, memo)
            row = "tree buffers, root and ungated" if gate is None else \
                "tree buffers below fine gates" if FINE_GATE.search(gate) else "tree buffers below unit gates"
            add(row, 1, area)
            continue
        if master in TIE_MASTERS and not GROUP_NAME.match(name):
            add("tie cells split at placement", 1, area)
            continue
        for row, pattern in ADDED:
            if pattern.match(name):
                if row == "repair buffers":
                    row = "repair buffers inserted at placement" if placed is None or name in placed \
                        else "repair buffers inserted later"
                if row == "antenna diodes" and master != "sg13g2_antennanp":
                    continue
                add(row, 1, area)
                break
        else:
            unclassified.append((name, master))
            add("unclassified", 1, area)

    total = sum(sizes[master] for master in masters.values() if master in sizes and not FILL.match(master))
    count = sum(1 for master in masters.values() if master in sizes and not FILL.match(master))
    if abs(sum(area for _, area in rows.values()) - total) > 0.01:
        fail(f"{path}: the classes add up to {sum(a for _, a in rows.values()):.2f} um2, the cells to {total:.2f}")
    return {"rows": rows, "total": (count, total), "fill": fill, "unclassified": unclassified,
            "masters": masters}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(title, keys, columns, widths=(40, 9, 13)):
    """columns: list of (heading, {key: (count, area)}); a value of None
    leaves its cells blank"""
    print(title)
    head = f"  {'':<{widths[0]}}" + "".join(f" {heading:>{widths[1] + widths[2] + 1}}" for heading, _ in columns)
    print(head)
    print(f"  {'':<{widths[0]}}" + "".join(f" {'cells':>{widths[1]}} {'um2':>{widths[2]}}" for _ in columns))
    for key in keys:
        line = f"  {key:<{widths[0]}}"
        for _, values in columns:
            if values is None or key not in values:
                line += f" {'-':>{widths[1]}} {'-':>{widths[2]}}"
            else:
                count, area = values[key]
                line += f" {number(count):>{widths[1]}} {number(area, 1):>{widths[2]}}"
        print(line)
    print()


def difference(after, before):
    if after is None or before is None:
        return None
    keys = set(after) | set(before)
    return {key: (after.get(key, (0, 0.0))[0] - before.get(key, (0, 0.0))[0],
                  after.get(key, (0, 0.0))[1] - before.get(key, (0, 0.0))[1]) for key in keys}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit, cell type and layout class")
    parser.add_argument("--build", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SYNTH", "PLACED", "FINAL"),
                        help="a build: label, synthesized netlist, placed DEF and final DEF "
                             "('-' for a layout step not yet run)")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    args = parser.parse_args()

    for label, *paths in args.build:
        for path in paths:
            if path != "-" and not os.path.isfile(path):
                fail(f"build {label}: {path} is missing")
        if paths[0] == "-":
            fail(f"build {label}: no synthesized netlist given")
        if paths[2] != "-" and paths[1] == "-":
            fail(f"build {label}: a final DEF needs its placed DEF")
    if not os.path.isfile(args.lef):
        fail(f"{args.lef} is missing")
    lef = read_lef(args.lef)
    sizes = {name: cell["size"][0] * cell["size"][1] for name, cell in lef.items()}

    builds = []
    failures = 0
    for label, synth_path, placed_path, final_path in args.build:
        masters, inputs, outputs = read_netlist(synth_path, lef)
        unknown = sorted({master for master in masters.values()
                          if master.startswith("sg13g2_") and master not in sizes})
        if unknown:
            fail(f"{synth_path}: no size in the LEF for {', '.join(unknown)}")
        units = assign_units(masters, inputs, outputs)
        by_unit, by_type = defaultdict(lambda: [0, 0.0]), defaultdict(lambda: [0, 0.0])
        for name, master in masters.items():
            if master not in sizes:
                continue
            for counts, key in ((by_unit, units[name]), (by_type, cell_type(master))):
                counts[key][0] += 1
                counts[key][1] += sizes[master]
        for counts in (by_unit, by_type):
            counts["total"] = [sum(value[0] for value in counts.values()),
                               sum(value[1] for value in counts.values())]
        build = {"label": label, "units": dict(by_unit), "types": dict(by_type)}

        placed = split_layout(placed_path, masters, sizes) if placed_path != "-" else None
        final = split_layout(final_path, masters, sizes, placed["masters"]) if final_path != "-" else None
        for stage, split in (("placed", placed), ("final", final)):
            if split is None:
                build[stage] = None
                continue
            values = {row: tuple(value) for row, value in split["rows"].items()}
            values["total"] = split["total"]
            values["fill cells, not counted"] = tuple(split["fill"])
            build[stage] = values
            if split["unclassified"]:
                failures += len(split["unclassified"])
                print(f"FAIL build {label}, {stage}: no class for {len(split['unclassified'])} "
                      f"of {split['total'][0]} cells")
                for name, master in split["unclassified"][:SHOWN]:
                    print(f"  {name} {master}")
        builds.append(build)

    # -------------------------------------------------------------------------
    # Synthesized cells
    # -------------------------------------------------------------------------

    unit_keys = sorted({key for build in builds for key in build["units"]} - {"total"}, key=order_key) + ["total"]
    type_keys = [name for name, _ in TYPES] + [OTHER_TYPE, "total"]
    columns = [(build["label"], build["units"]) for build in builds]
    columns += [(f"{after['label']} - {before['label']}", difference(after["units"], before["units"]))
                for before, after in zip(builds, builds[1:])]
    table("Synthesized standard cells by unit, SRAM macros left out", unit_keys, columns)
    columns = [(build["label"], build["types"]) for build in builds]
    columns += [(f"{after['label']} - {before['label']}", difference(after["types"], before["types"]))
                for before, after in zip(builds, builds[1:])]
    table("Synthesized standard cells by type", type_keys, columns)

    # -------------------------------------------------------------------------
    # Placed and final layouts
    # -------------------------------------------------------------------------

    class_keys = ROWS + ["total", "fill cells, not counted"]
    columns = []
    for build in builds:
        columns += [(f"{build['label']} placed", build["placed"]), (f"{build['label']} final", build["final"])]
    table("Layout standard cells by class (growth rows count the changed cells)", class_keys, columns)
    columns = []
    for before, after in zip(builds, builds[1:]):
        columns += [(f"{after['label']} - {before['label']} placed", difference(after["placed"], before["placed"])),
                    (f"{after['label']} - {before['label']} final", difference(after["final"], before["final"]))]
    if columns:
        table("Differences between the builds", class_keys, columns)

    for build in builds:
        for stage in ("placed", "final"):
            if build[stage] is None:
                print(f"build {build['label']}: no {stage} DEF given")
    if failures:
        sys.exit(f"area_split: no class for {failures} cells")


if __name__ == "__main__":
    main()
