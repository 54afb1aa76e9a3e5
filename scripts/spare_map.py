#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py
# Spare-cell map, reach and ECO 1 coverage of a layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_layout import Layout, groups, read_lef  # noqa: E402

REACH      = 100.0
SAMPLE     = 5.0
ECO_CELLS  = re.compile(r"^\s*-\s+(eco1_\S+|\S*(st_overload|core_overload|u_overload_sync)\S*)\s+sg13g2_")
PLACE_LINK = 100.0

# Spare cells that can stand in for each cell type of an ECO, in order of
# preference. Unused inputs stay on their tie: a NAND4 with one input left
# high is a NAND3, a NOR4 with inputs left low a NOR3 or NOR2, an A21O with
# B1 low an AND2, and a MUX2 with A1 low gives the NOR2B function.
STAND_INS = {
    "sg13g2_nand2_1":   [["sg13g2_nand2_1"], ["sg13g2_nand4_1"]],
    "sg13g2_nand3_1":   [["sg13g2_nand4_1"]],
    "sg13g2_nand4_1":   [["sg13g2_nand4_1"]],
    "sg13g2_nor2_1":    [["sg13g2_nor2_1"], ["sg13g2_nor4_1"]],
    "sg13g2_nor3_1":    [["sg13g2_nor4_1"]],
    "sg13g2_nor4_1":    [["sg13g2_nor4_1"]],
    "sg13g2_nor2b_1":   [["sg13g2_mux2_1"], ["sg13g2_nor2_1", "sg13g2_inv_1"]],
    "sg13g2_and2_1":    [["sg13g2_a21o_1"], ["sg13g2_nand2_1", "sg13g2_inv_1"]],
    "sg13g2_and3_1":    [["sg13g2_nand4_1", "sg13g2_inv_1"]],
    "sg13g2_and4_1":    [["sg13g2_nand4_1", "sg13g2_inv_1"]],
    "sg13g2_a21o_1":    [["sg13g2_a21o_1"]],
    "sg13g2_inv_1":     [["sg13g2_inv_1"]],
    "sg13g2_sdfrbpq_1": [["sg13g2_sdfrbpq_1"]],
}


def manhattan(x, y, entry):
    return abs(entry["x"] - x) + abs(entry["y"] - y)


# -----------------------------------------------------------------------------
# Reach over the rows
# -----------------------------------------------------------------------------

def row_points(rows):
    """Sample points along the middle of every row piece"""
    points = []
    for x0, y0, x1 in rows:
        xs = numpy.arange(x0 + SAMPLE / 2, x1, SAMPLE)
        points.append(numpy.column_stack([xs, numpy.full(len(xs), y0 + 1.89)]))
    return numpy.concatenate(points)


def reach(points, places):
    """Share of the sample points with one and with two groups within REACH,
    and the farthest second group"""
    places = numpy.asarray(places)
    second = numpy.empty(len(points))
    first  = numpy.empty(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = (numpy.abs(chunk[:, None, 0] - places[None, :, 0]) +
                    numpy.abs(chunk[:, None, 1] - places[None, :, 1]))
        distance.sort(axis=1)
        first[start:start + 20000]  = distance[:, 0]
        second[start:start + 20000] = distance[:, 1]
    return (100.0 * numpy.mean(first <= REACH), 100.0 * numpy.mean(second <= REACH),
            float(second.max()))


def lattice(rows, pitch):
    """Group places of a square lattice, where a lattice point falls on a row"""
    x_min = min(row[0] for row in rows)
    x_max = max(row[2] for row in rows)
    y_min = min(row[1] for row in rows)
    y_max = max(row[1] for row in rows) + 3.78
    places = []
    for y in numpy.arange(y_min + pitch / 2, y_max, pitch):
        for x in numpy.arange(x_min + pitch / 2, x_max, pitch):
            if any(x0 <= x <= x1 and y0 <= y <= y0 + 3.78 for x0, y0, x1 in rows):
                places.append((x, y))
    return places


# -----------------------------------------------------------------------------
# ECO 1 coverage
# -----------------------------------------------------------------------------

def eco_places(path):
    """ECO 1 cells of a routed layout, joined into places of cells that lie
    within PLACE_LINK of each other"""
    layout = Layout(path, extra=ECO_CELLS.match, nets=False)
    cells = [(name, entry["master"], entry["x"], entry["y"]) for name, entry in layout.extra.items()]
    if not cells:
        sys.exit(f"spare_map: no ECO 1 cell in {path}")
    parent = list(range(len(cells)))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first, (_, _, x0, y0) in enumerate(cells):
        for second, (_, _, x1, y1) in enumerate(cells):
            if abs(x0 - x1) + abs(y0 - y1) <= PLACE_LINK:
                parent[root(first)] = root(second)
    places = defaultdict(list)
    for index, cell in enumerate(cells):
        places[root(index)].append(cell)
    return sorted(places.values(), key=lambda place: (min(c[3] for c in place), min(c[2] for c in place)))


def label(name):
    """Short name of an ECO 1 cell's function, such as lane0_full"""
    if name.startswith("eco1_"):
        return "_".join(name[5:].split("_")[:2])
    return ECO_CELLS.match(f"- {name} sg13g2_").group(2)


def covered(needs, stock):
    """Whether the stock of spare cells can stand in for every needed cell"""
    needs = sorted(needs, key=lambda master: len(STAND_INS[master]))

    def take(index, stock):
        if index == len(needs):
            return True
        for option in STAND_INS[needs[index]]:
            wanted = Counter(option)
            if all(stock[master] >= count for master, count in wanted.items()):
                if take(index + 1, stock - wanted):
                    return True
        return False

    return take(0, Counter(stock))


def coverage(place, spare_groups):
    """Distances from the place's centre to its nearest groups, and the
    distance within which the groups supply every flop and gate it needs"""
    x = sum(cell[2] for cell in place) / len(place)
    y = sum(cell[3] for cell in place) / len(place)
    ranked = sorted(spare_groups.values(), key=lambda entry: manhattan(x, y, entry))
    masters = [cell[1] for cell in place]
    flops = [master for master in masters if master == "sg13g2_sdfrbpq_1"]
    gates = [master for master in masters if master != "sg13g2_sdfrbpq_1"]
    stock = Counter()
    flop_reach = 0.0 if not flops else None
    gate_reach = 0.0 if not gates else None
    for entry in ranked:
        stock.update(entry["cells"])
        distance = manhattan(x, y, entry)
        if flop_reach is None and stock["sg13g2_sdfrbpq_1"] >= len(flops):
            flop_reach = distance
        if gate_reach is None and covered(gates, stock - Counter({"sg13g2_sdfrbpq_1": len(flops)})):
            gate_reach = distance
        if flop_reach is not None and gate_reach is not None:
            break
    return {"x": x, "y": y, "masters": Counter(masters), "names": sorted({label(cell[0]) for cell in place}),
            "first": manhattan(x, y, ranked[0]), "second": manhattan(x, y, ranked[1]),
            "flops": len(flops), "gates": len(gates),
            "flop_reach": flop_reach, "gate_reach": gate_reach}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare-cell map, reach and ECO 1 coverage of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="map of the groups (CSV)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--compare-pitch", type=float, action="append", default=[])
    parser.add_argument("--eco-def", help="routed layout of release 1.1, for the ECO 1 coverage")
    parser.add_argument("--eco-out")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    layout = Layout(args.def_file, nets=False)
    spare_groups = groups(layout.spares, lef)
    if not spare_groups:
        sys.exit(f"spare_map: no spare group in {args.def_file}")

    masters = sorted({master for entry in spare_groups.values() for master in entry["cells"]})
    with open(args.out, "w") as handle:
        handle.write(f"# spare_map.py from {args.def_file}; x and y are group centres in um\n")
        handle.write(",".join(["group", "row", "column", "x", "y"] +
                              [master.replace("sg13g2_", "") for master in masters]) + "\n")
        for group, entry in spare_groups.items():
            handle.write(",".join([group, str(entry["row"]), str(entry["column"]),
                                   f"{entry['x']:.2f}", f"{entry['y']:.2f}"] +
                                  [str(entry["cells"].get(master, 0)) for master in masters]) + "\n")

    lines = [f"spare groups {len(spare_groups)} in {args.def_file}"]
    totals = Counter()
    for entry in spare_groups.values():
        totals.update(entry["cells"])
    for master in masters:
        width, height = lef[master]["size"]
        lines.append(f"{master:<20} {totals[master]:>6} {totals[master] * width * height:>10.1f} um2")
    area = sum(totals[master] * lef[master]["size"][0] * lef[master]["size"][1] for master in masters)
    lines.append(f"{'all spare cells':<20} {sum(totals.values()):>6} {area:>10.1f} um2")

    points = row_points(layout.rows)
    layouts = [("this layout", [(entry["x"], entry["y"]) for entry in spare_groups.values()])]
    layouts += [(f"lattice {pitch:g} um", lattice(layout.rows, pitch)) for pitch in args.compare_pitch]
    lines.append(f"reach over {len(points)} row points, {SAMPLE:g} um apart:")
    for name, places in layouts:
        one, two, farthest = reach(points, places)
        lines.append(f"  {name:<16} {len(places):>4} groups, one within {REACH:g} um {one:5.1f}%, "
                     f"two within {REACH:g} um {two:5.1f}%, farthest second {farthest:.1f} um")

    if args.eco_def:
        places = [coverage(place, spare_groups) for place in eco_places(args.eco_def)]
        for figures in places:
            figures["from"] = ", ".join(figures["names"])
            figures["needs"] = ", ".join(f"{master.replace('sg13g2_', '').replace('_1', '')}"
                                         f"{' x' + str(count) if count > 1 else ''}"
                                         for master, count in sorted(figures["masters"].items()))
        source = max(len(figures["from"]) for figures in places)
        needs  = max(len(figures["needs"]) for figures in places)
        table = [f"{'place':<5}  {'from':<{source}}  {'cells':<{needs}}  {'centre':>11}  "
                 f"{'first':>6}  {'second':>6}  {'flops at':>8}  {'gates at':>8}"]
        for index, figures in enumerate(places):
            reaches = [f"{value:>8.1f}" if count else f"{'-':>8}" for value, count in
                       ((figures["flop_reach"], figures["flops"]), (figures["gate_reach"], figures["gates"]))]
            table.append(f"{index + 1:>5}  {figures['from']:<{source}}  {figures['needs']:<{needs}}  "
                         f"{figures['x']:>5.0f} {figures['y']:>5.0f}  "
                         f"{figures['first']:>6.1f}  {figures['second']:>6.1f}  {reaches[0]}  {reaches[1]}")
        lines.append(f"ECO 1 places of {args.eco_def}, distances in um (Manhattan):")
        lines += table
        if args.eco_out:
            with open(args.eco_out, "w") as handle:
                handle.write("\n".join(table) + "\n")

    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
