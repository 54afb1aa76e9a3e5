# -----------------------------------------------------------------------------
# spare_layout.py
# Spare cells, rows and nets read from a DEF
# -----------------------------------------------------------------------------

import re
from collections import defaultdict

SPARE_PREFIX = "spare_g"
GROUP_NAME   = re.compile(r"^(spare_g(\d+)_(\d+))_(\w+)$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW       = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
UNITS     = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def read_lef(path):
    """Width, height and pin directions of every cell"""
    cells = {}
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            cells[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            cells[name]["pins"].pop(pin, None)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


class Layout:
    """Spare instances, other instances of interest, rows and the nets that
    touch spare pins"""

    def __init__(self, path, extra=None, nets=True):
        self.path      = path
        self.dbu       = 1000
        self.spares    = {}
        self.extra     = {}
        self.rows      = []
        self.pin_nets  = {}
        self.net_pins  = defaultdict(list)
        section = None
        header  = None
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS"):
                        self.dbu = int(UNITS.search(line).group(1))
                    elif line.startswith("ROW "):
                        match = ROW.match(line)
                        x, y, count, step = (int(value) for value in match.groups())
                        self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    elif nets and line.startswith("NETS"):
                        section = "nets"
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                    section = None
                    continue
                if section == "components":
                    if SPARE_PREFIX not in line and (extra is None or not extra(line)):
                        continue
                    match = COMPONENT.match(line)
                    if not match:
                        continue
                    name, master, status, x, y, orient = match.groups()
                    entry = {"master": master, "status": status, "orient": orient,
                             "x": int(x) / self.dbu, "y": int(y) / self.dbu}
                    if name.startswith(SPARE_PREFIX):
                        self.spares[name] = entry
                    else:
                        self.extra[name] = entry
                    continue

                # A net's pins stand before its first '+' or its ';'
                stripped = line.strip()
                if stripped.startswith("- "):
                    header = stripped
                elif header is not None and not stripped.startswith("+"):
                    header += " " + stripped
                else:
                    if header is not None:
                        self._net(header)
                    header = None
                    continue
                if "+" in header or header.endswith(";"):
                    self._net(header)
                    header = None

    def _net(self, header):
        header = header.split("+")[0].rstrip(" ;")
        if SPARE_PREFIX not in header:
            return
        name = header.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            self.net_pins[name].append((inst, pin))
            if inst.startswith(SPARE_PREFIX):
                self.pin_nets[(inst, pin)] = name


def groups(spares, lef):
    """Each group's row, column, corner, size and cells by master"""
    found = {}
    for name, cell in spares.items():
        match = GROUP_NAME.match(name)
        if not match:
            continue
        group, row, column, _ = match.groups()
        width, height = lef[cell["master"]]["size"]
        entry = found.setdefault(group, {"row": int(row), "column": int(column),
                                         "x0": cell["x"], "y0": cell["y"],
                                         "x1": cell["x"] + width, "y1": cell["y"] + height,
                                         "cells": defaultdict(int)})
        entry["x0"] = min(entry["x0"], cell["x"])
        entry["y0"] = min(entry["y0"], cell["y"])
        entry["x1"] = max(entry["x1"], cell["x"] + width)
        entry["y1"] = max(entry["y1"], cell["y"] + height)
        entry["cells"][cell["master"]] += 1
    for entry in found.values():
        entry["x"] = (entry["x0"] + entry["x1"]) / 2
        entry["y"] = (entry["y0"] + entry["y1"]) / 2
    return dict(sorted(found.items()))
