#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_in.py
# Drop-in footprint of the block, written and checked
# -----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "gimpo_det"
STRAP_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("west", "east", "south", "north")

# Coordinates are kept in nm, the DEF's own unit, so that every comparison
# is between integers
NM = 1000

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

write = commands.add_parser("write", help="write the footprint of a released layout")
write.add_argument("--def", dest="def_file", required=True)
write.add_argument("--lef", required=True)
write.add_argument("--kit-lef", nargs="+", required=True, help="LEF files that define the masters")
write.add_argument("--release", required=True)
write.add_argument("--commit", required=True)
write.add_argument("--out", required=True)

check = commands.add_parser("check", help="compare a layout with the footprint")
check.add_argument("--reference", required=True)
check.add_argument("--def", dest="def_file", required=True)
check.add_argument("--kit-lef", nargs="+", required=True, help="LEF files that define the masters")
views = check.add_mutually_exclusive_group(required=True)
views.add_argument("--lef")
views.add_argument("--def-only", action="store_true", help="compare the DEF alone, before the abstract exists")

args = parser.parse_args()


def stop(message):
    sys.exit(f"drop_in: {message}")


def um(value):
    return f"{value / NM:.3f}"


def box_text(box):
    return "(" + " ".join(um(value) for value in box) + ")"


def point_text(point):
    return "(" + ", ".join(um(value) for value in point) + ")"


# -----------------------------------------------------------------------------
# Kit masters
# -----------------------------------------------------------------------------


def block_masters(paths):
    masters = set()
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    if not masters:
        stop(f"no CLASS BLOCK master in {' '.join(paths)}")
    return masters


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# Pin shapes turn with the pin's orientation about its placement point
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Statements of a DEF section, each as its list of words."""
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_point(words, index):
    """A point '( x y [extension] )' at words[index], with the index after it."""
    if words[index] != "(":
        raise ValueError(f"expected '(' at {' '.join(words[index:index + 4])}")
    end = words.index(")", index)
    return (words[index + 1], words[index + 2]), end + 1


def def_pins(words, scale, where):
    name = unescape(words[1])
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (x0, y0), index = read_point(words, index)
            (x1, y1), index = read_point(words, index)
            port["shapes"].append((layer, [int(x0), int(y0), int(x1), int(y1)]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            (x, y), index = read_point(words, index)
            port["place"] = (int(x), int(y), words[index])
            index += 1
        elif keyword in ("POLYGON", "VIA"):
            stop(f"{where}: pin {name} has a {keyword}, which the footprint cannot hold")

    # Shapes in die coordinates
    shapes = []
    positions = []
    for port in pin["ports"]:
        if port["place"] is None:
            stop(f"{where}: pin {name} has a port without a placement")
        x, y, orient = port["place"]
        if orient not in ORIENTS:
            stop(f"{where}: pin {name} has orientation {orient}")
        positions.append((x, y, orient))
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [ORIENTS[orient](x0, y0), ORIENTS[orient](x1, y1)]
            xs = sorted(x + dx for dx, _ in corners)
            ys = sorted(y + dy for _, dy in corners)
            shapes.append((layer, tuple(value * NM // scale for value in (xs[0], ys[0], xs[1], ys[1]))))
    pin["shapes"] = shapes
    pin["positions"] = [(x * NM // scale, y * NM // scale, orient) for x, y, orient in positions]
    return pin


def special_wires(words, scale, where):
    """TopMetal1 wires of one special net as rectangles, flush at their ends."""
    net = unescape(words[1])
    found = []
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            start = index + (3 if words[index + 1] == "SHIELD" else 2)
        elif words[index] == "NEW":
            start = index + 1
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            if words[index + 1] == "VIA" or words[index + 2] == STRAP_LAYER:
                stop(f"{where}: {net} has a + {words[index + 1]} that may lie on {STRAP_LAYER},"
                     f" which the footprint cannot hold")
            index += 3
            continue
        else:
            index += 1
            continue

        # Layer, width, shape and style, then points and vias
        layer, width = words[start], words[start + 1]
        index = start + 2
        while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points = []
        vias = []
        while index < len(words) and words[index] not in ("+", "NEW"):
            if words[index] == "(":
                (x, y), index = read_point(words, index)
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            elif words[index] == "MASK":
                index += 2
            else:
                vias.append(words[index])
                index += 1
        if layer != STRAP_LAYER:
            continue
        if vias or not width.isdigit() or "+ STYLE" in " ".join(words[start:index]):
            stop(f"{where}: {net} has a via or a styled wire on {layer}, which the footprint cannot hold")
        half = int(width) // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                stop(f"{where}: {net} has a diagonal wire on {layer}")
            found.append(tuple(value * NM // scale for value in box))
    return net, found


def read_def(path, masters):
    where = Path(path).name
    wanted = ("COMPONENTS", "PINS", "SPECIALNETS")
    sections = {}
    scale = None
    die = None
    with open(path) as stream:
        current = None
        for line in stream:
            if current:
                if line.startswith(f"END {current}"):
                    current = None
                    if len(sections) == len(wanted) and die:
                        break
                else:
                    sections[current].append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in re.findall(r"-?\d+", line)]
            elif words[0] in wanted:
                current = words[0]
                sections[current] = []
    if scale is None or die is None:
        stop(f"{where}: no UNITS or DIEAREA")
    for section in wanted:
        if section not in sections:
            stop(f"{where}: no {section} section")
    if len(die) != 4:
        stop(f"{where}: the die is not a rectangle")
    if NM % scale:
        stop(f"{where}: {scale} units per um do not divide into nm")

    layout = {"outline": tuple(value * NM // scale for value in die), "pins": {}, "supplies": {},
              "macros": {}, "straps": {net: [] for net in SUPPLIES}, "supply_pins": {net: [] for net in SUPPLIES}}

    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        pin = def_pins(words, scale, where)
        if pin["use"] in ("POWER", "GROUND"):
            layout["supplies"][pin["name"]] = {"direction": pin["direction"], "use": pin["use"]}
            if pin["name"] in SUPPLIES:
                layout["supply_pins"][pin["name"]] = [box for layer, box in pin["shapes"] if layer == STRAP_LAYER]
            continue
        layout["pins"][pin["name"]] = pin

    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-" or words[2] not in masters:
            continue
        name = unescape(words[1])
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place:
            stop(f"{where}: macro {name} is not placed")
        layout["macros"][name] = {"master": words[2],
                                  "position": (int(place[1]) * NM // scale, int(place[2]) * NM // scale),
                                  "orient": place[3]}

    for words in statements(sections["SPECIALNETS"]):
        if words[0] != "-":
            continue
        net, boxes = special_wires(words, scale, where)
        if net in SUPPLIES:
            layout["straps"][net] += boxes
    for net in SUPPLIES:
        layout["straps"][net].sort()
        layout["supply_pins"][net].sort()
    return layout


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------


def nm(text):
    return round(float(text) * NM)


def read_lef(path):
    where = Path(path).name
    text = re.sub(r"#.*", "", Path(path).read_text())
    macro = re.search(rf"^MACRO {DESIGN}\s*\n(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        stop(f"{where}: no MACRO {DESIGN}")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        stop(f"{where}: no SIZE")
    left, bottom = (-nm(origin[1]), -nm(origin[2])) if origin else (0, 0)

    abstract = {"outline": (left, bottom, left + nm(size[1]), bottom + nm(size[2])), "pins": {},
                "supplies": {}, "supply_pins": {net: [] for net in SUPPLIES}}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        use = use[1] if use else "SIGNAL"
        if re.search(r"^\s*(POLYGON|VIA)\b", pin, re.M):
            stop(f"{where}: pin {name} has a polygon or via, which the footprint cannot hold")
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [word for word in words[1:] if word != "MASK"][-4:]
                x0, y0, x1, y1 = (nm(value) for value in values)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        entry = {"name": name, "direction": direction[1] if direction else None, "use": use, "shapes": shapes}
        if use in ("POWER", "GROUND"):
            abstract["supplies"][name] = {"direction": entry["direction"], "use": use}
            if name in SUPPLIES:
                abstract["supply_pins"][name] = sorted(box for layer, box in shapes if layer == STRAP_LAYER)
            continue
        abstract["pins"][name] = entry
    return abstract


# -----------------------------------------------------------------------------
# Edges
# -----------------------------------------------------------------------------


def edge_of(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    edges = [edge for edge, touches in
             (("west", x0 <= left), ("east", x1 >= right), ("south", y0 <= bottom), ("north", y1 >= top)) if touches]
    return edges[0] if len(edges) == 1 else "none"


def edge_order(pins, outline):
    """Pin names along each edge, south to north or west to east."""
    order = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if len(pin["shapes"]) != 1:
            continue
        box = pin["shapes"][0][1]
        edge = edge_of(box, outline)
        if edge in order:
            along = (box[1], box[0]) if edge in ("west", "east") else (box[0], box[1])
            order[edge].append((along, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in order.items()}


# -----------------------------------------------------------------------------
# Writing the footprint
# -----------------------------------------------------------------------------


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def numbers(values):
    return "[" + ", ".join(um(value) for value in values) + "]"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_footprint():
    masters = block_masters(args.kit_lef)
    layout = read_def(args.def_file, masters)
    abstract = read_lef(args.lef)
    where = f"{Path(args.def_file).name} and {Path(args.lef).name}"

    # The footprint holds each fact once, so the released DEF and abstract
    # must agree before it is written
    problems = []
    if abstract["outline"] != layout["outline"]:
        problems.append(f"outline {box_text(abstract['outline'])} in the LEF, {box_text(layout['outline'])} in the DEF")
    if set(abstract["pins"]) != set(layout["pins"]):
        problems.append(f"pins differ: {sorted(set(abstract['pins']) ^ set(layout['pins']))[:6]}")
    for name in sorted(set(abstract["pins"]) & set(layout["pins"])):
        pin, lef_pin = layout["pins"][name], abstract["pins"][name]
        if len(pin["shapes"]) != 1 or len(pin["positions"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes in the DEF, not one")
        elif (pin["direction"], pin["shapes"]) != (lef_pin["direction"], lef_pin["shapes"]):
            problems.append(f"pin {name} differs between the DEF and the LEF")
        elif edge_of(pin["shapes"][0][1], layout["outline"]) == "none":
            problems.append(f"pin {name} lies on no single edge")
    if abstract["supplies"] != layout["supplies"]:
        problems.append("supply pins differ between the DEF and the LEF")
    for net in SUPPLIES:
        if not layout["straps"][net]:
            problems.append(f"no {STRAP_LAYER} straps of {net} in the DEF")
        for name, boxes in (("DEF pin", layout["supply_pins"][net]), ("LEF pin", abstract["supply_pins"][net])):
            if boxes != layout["straps"][net]:
                problems.append(f"{net} {name} shapes differ from the {STRAP_LAYER} straps of the DEF")
    if not layout["macros"]:
        problems.append("no macros")
    if problems:
        stop(f"{where} disagree: " + "; ".join(problems))

    order = edge_order(layout["pins"], layout["outline"])
    name = Path(args.out).name
    rule = "# " + "-" * 77
    lines = [rule, f"# {name}",
             f"# Release {args.release} drop-in footprint, generated by scripts/drop_in.py", rule, "",
             "# Written by make drop-in from the routed DEF and abstract of release",
             f"# {args.release} (commit {args.commit}). Edits are lost when it is written again.",
             "# Lengths in um, rectangles as (x0 y0 x1 y1) in die coordinates.", "",
             f"release    = {quoted(args.release)}",
             f"commit     = {quoted(args.commit)}",
             f"def        = {quoted(Path(args.def_file).name)}",
             f"def_sha256 = {quoted(sha256(args.def_file))}",
             f"lef        = {quoted(Path(args.lef).name)}",
             f"lef_sha256 = {quoted(sha256(args.lef))}",
             f"die        = {numbers(layout['outline'])}", ""]

    width = max(len(quoted(pin)) for pin in layout["pins"])
    lines.append("pins = [")
    for pin_name in sorted(layout["pins"]):
        pin = layout["pins"][pin_name]
        layer, box = pin["shapes"][0]
        x, y, orient = pin["positions"][0]
        lines.append(f"    {{ name = {quoted(pin_name) + ',':<{width + 1}} direction = {quoted(pin['direction']) + ',':<9}"
                     f" edge = {quoted(edge_of(box, layout['outline'])) + ',':<8} layer = {quoted(layer)},"
                     f" rect = {numbers(box)}, position = {numbers((x, y))}, orient = {quoted(orient)} }},")
    lines += ["]", ""]

    width = max(len(quoted(macro)) for macro in layout["macros"])
    lines.append("macros = [")
    for macro_name in sorted(layout["macros"]):
        macro = layout["macros"][macro_name]
        lines.append(f"    {{ instance = {quoted(macro_name) + ',':<{width + 1}} master = {quoted(macro['master'])},"
                     f" position = {numbers(macro['position'])}, orient = {quoted(macro['orient'])} }},")
    lines += ["]", ""]

    lines.append("supplies = [")
    for net in sorted(layout["supplies"]):
        supply = layout["supplies"][net]
        lines.append(f"    {{ name = {quoted(net)}, direction = {quoted(supply['direction'])}, use = {quoted(supply['use'])} }},")
    lines += ["]", ""]

    lines += [f"# {STRAP_LAYER} straps, which are also the supply pins of the DEF and LEF"]
    lines.append("straps = [")
    for net in SUPPLIES:
        for box in layout["straps"][net]:
            lines.append(f"    {{ net = {quoted(net)}, layer = {quoted(STRAP_LAYER)}, rect = {numbers(box)} }},")
    lines += ["]", ""]

    lines += ["# Signal pins along each edge, south to north or west to east", "[edges]"]
    for edge in EDGES:
        lines.append(f"{edge} = [")
        lines += [f"    {quoted(pin)}," for pin in order[edge]]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")

    counts = ", ".join(f"{edge} {len(order[edge])}" for edge in EDGES)
    straps = ", ".join(f"{net} {len(layout['straps'][net])}" for net in SUPPLIES)
    print(f"drop_in: wrote {args.out}: {len(layout['pins'])} pins ({counts}), "
          f"{len(layout['macros'])} macros, straps {straps}")


# -----------------------------------------------------------------------------
# Checking a layout
# -----------------------------------------------------------------------------


def load_footprint(path):
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    missing = {"release", "die", "pins", "macros", "supplies", "straps", "edges"} - set(data)
    if missing:
        stop(f"{path} lacks {', '.join(sorted(missing))}")
    reference = {
        "release": data["release"],
        "outline": tuple(nm(value) for value in data["die"]),
        "edges": data["edges"],
        "pins": {pin["name"]: pin for pin in data["pins"]},
        "macros": {macro["instance"]: macro for macro in data["macros"]},
        "supplies": {supply["name"]: {"direction": supply["direction"], "use": supply["use"]}
                     for supply in data["supplies"]},
        "straps": {net: sorted(tuple(nm(value) for value in strap["rect"])
                               for strap in data["straps"] if strap["net"] == net) for net in SUPPLIES},
    }
    for pin in reference["pins"].values():
        pin["rect"] = tuple(nm(value) for value in pin["rect"])
        pin["position"] = tuple(nm(value) for value in pin["position"])
    for macro in reference["macros"].values():
        macro["position"] = tuple(nm(value) for value in macro["position"])
    return reference


def check_footprint():
    reference = load_footprint(args.reference)
    release = f"release {reference['release']}"
    failures = []

    def fail(where, message):
        failures.append(f"{where}: {message}")

    def compare_pins(side, pins, positions):
        for name in sorted(set(reference["pins"]) - set(pins)):
            fail(f"{side} pin {name}", f"missing, {release} has it on the {reference['pins'][name]['edge']} edge")
        for name in sorted(set(pins) - set(reference["pins"])):
            fail(f"{side} pin {name}", f"not a pin of {release}")
        for name in sorted(set(pins) & set(reference["pins"])):
            pin, wanted = pins[name], reference["pins"][name]
            if pin["direction"] != wanted["direction"]:
                fail(f"{side} pin {name}", f"direction {pin['direction']}, {release} {wanted['direction']}")
            if len(pin["shapes"]) != 1:
                fail(f"{side} pin {name}", f"{len(pin['shapes'])} shapes, {release} one")
                continue
            layer, box = pin["shapes"][0]
            found_text = f"{layer} {box_text(box)}"
            wanted_text = f"{wanted['layer']} {box_text(wanted['rect'])}"
            if positions:
                x, y, orient = pin["positions"][0]
                found_text += f" placed at {point_text((x, y))} {orient}"
                wanted_text += f" placed at {point_text(wanted['position'])} {wanted['orient']}"
            if found_text != wanted_text:
                fail(f"{side} pin {name}", f"{found_text}, {release} {wanted_text}")

    def compare_order(side, pins, outline):
        order = edge_order(pins, outline)
        for edge in EDGES:
            found, wanted = order[edge], reference["edges"][edge]
            if found == wanted:
                continue
            index = next((index for index, (a, b) in enumerate(zip(found, wanted)) if a != b),
                         min(len(found), len(wanted)))
            at = lambda names: names[index] if index < len(names) else "the end"
            fail(f"{side} {edge} edge", f"{len(found)} pins, {release} {len(wanted)}; place {index + 1} holds"
                 f" {at(found)}, {release} {at(wanted)}")

    def compare_boxes(where, found, wanted):
        for box in sorted(set(wanted) - set(found)):
            fail(where, f"{box_text(box)} of {release} is missing")
        for box in sorted(set(found) - set(wanted)):
            fail(where, f"{box_text(box)} is not in {release}")
        if sorted(set(found)) == sorted(set(wanted)) and len(found) != len(wanted):
            fail(where, f"{len(found)} shapes, {release} {len(wanted)}")

    def compare_supplies(side, supplies):
        if supplies != reference["supplies"]:
            fail(f"{side} supply pins", f"{supplies}, {release} {reference['supplies']}")

    # DEF
    masters = block_masters(args.kit_lef)
    layout = read_def(args.def_file, masters)
    def_name = Path(args.def_file).name
    if layout["outline"] != reference["outline"]:
        fail("def outline", f"die {box_text(layout['outline'])}, {release} {box_text(reference['outline'])}")
    compare_pins("def", layout["pins"], True)
    compare_order("def", layout["pins"], layout["outline"])
    for name in sorted(set(reference["macros"]) - set(layout["macros"])):
        fail(f"def macro {name}", f"missing, {release} has a {reference['macros'][name]['master']}")
    for name in sorted(set(layout["macros"]) - set(reference["macros"])):
        fail(f"def macro {name}", f"not a macro of {release}")
    for name in sorted(set(layout["macros"]) & set(reference["macros"])):
        macro, wanted = layout["macros"][name], reference["macros"][name]
        found_text = f"{macro['master']} at {point_text(macro['position'])} {macro['orient']}"
        wanted_text = f"{wanted['master']} at {point_text(wanted['position'])} {wanted['orient']}"
        if found_text != wanted_text:
            fail(f"def macro {name}", f"{found_text}, {release} {wanted_text}")
    compare_supplies("def", layout["supplies"])
    for net in SUPPLIES:
        compare_boxes(f"def {net} strap", layout["straps"][net], reference["straps"][net])
        compare_boxes(f"def {net} pin", layout["supply_pins"][net], reference["straps"][net])
    compared = [def_name]

    # LEF
    if args.lef:
        abstract = read_lef(args.lef)
        if abstract["outline"] != reference["outline"]:
            fail("lef outline", f"{box_text(abstract['outline'])}, {release} {box_text(reference['outline'])}")
        compare_pins("lef", abstract["pins"], False)
        compare_order("lef", abstract["pins"], abstract["outline"])
        compare_supplies("lef", abstract["supplies"])
        for net in SUPPLIES:
            compare_boxes(f"lef {net} pin", abstract["supply_pins"][net], reference["straps"][net])
        compared.append(Path(args.lef).name)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_drop_in: {len(failures)} differences from {release}")
    edges = ", ".join(f"{edge} {len(reference['edges'][edge])}" for edge in EDGES)
    straps = ", ".join(f"{net} {len(reference['straps'][net])}" for net in SUPPLIES)
    scope = " and ".join(compared) + ("" if args.lef else " (DEF only, abstract not compared)")
    print(f"check_drop_in: {scope} match {release}: outline, {len(reference['pins'])} signal pins ({edges}),"
          f" {len(reference['macros'])} macros, {sum(len(boxes) for boxes in reference['straps'].values())}"
          f" {STRAP_LAYER} straps ({straps})")


try:
    if args.command == "write":
        write_footprint()
    else:
        check_footprint()
except OSError as error:
    stop(f"cannot read {error.filename} ({error.strerror})")
