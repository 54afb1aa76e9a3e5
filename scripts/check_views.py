#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Pins, outline, constraints and port timing of the views
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

DESIGN = "gimpo_det"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

# Frozen die of the GIMPO-DET specification, in um
DIE_WIDTH = 2679.84
DIE_HEIGHT = 1806.84
OUTLINE_GRID = 0.005

# Pins leave by the edge of their interface, on the layer that runs across it
PIN_EDGES = {"lane_": "west", "stream_": "east", "ring_": "north", "scan_": "south"}
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
OBSTRUCTION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Slack of a port path on the model less that on the routed block. The
# model may be pessimistic by up to 50 ps, since its hold at lane_valid[1]
# was 29 and 34 ps short at the slow corner on two layouts, and optimistic
# by 10 ps at most. Every other check agreed within 7 ps.
OPTIMISM_PS = 10.0
PESSIMISM_PS = 50.0
COMPARED_CHECKS = 28

# Capacitance of each corner's parasitics against the nominal extraction
CAPACITANCE = {"slow": "1.12", "typical": "1", "fast": "0.88"}

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--logs", required=True, help="folder of the timer's logs")
args = parser.parse_args()
views = Path(args.views)
logs = Path(args.logs)

failures = []


def fail(where, message):
    failures.append(f"{where}: {message}")


def text_of(path, where):
    try:
        return path.read_text()
    except OSError as error:
        fail(where, f"cannot read {path} ({error.strerror})")
        return None


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


def netlist_ports(path, where):
    text = text_of(path, where)
    if text is None:
        return {}
    header = re.search(rf"^module {DESIGN} \((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_)", text, re.M | re.S)
    if not header:
        fail(where, f"no module {DESIGN} header")
        return {}
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        width = (int(high), int(low)) if high else None
        for bit in bits(name, width):
            ports[bit] = direction
    listed = set(re.findall(r"\w+", header.group(1)))
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if listed != declared:
        fail(where, f"port list and declarations differ: {sorted(listed ^ declared)}")
    return ports


netlist = netlist_ports(views / f"{DESIGN}.v", "netlist")
if not netlist:
    fail("netlist", "no ports")
power_netlist = netlist_ports(views / f"{DESIGN}_pg.v", "pg netlist")
expected_power = dict(netlist, VDD="inout", VSS="inout")
if power_netlist != expected_power:
    extra = sorted(set(power_netlist.items()) ^ set(expected_power.items()))
    fail("pg netlist", f"ports differ from the netlist and VDD, VSS: {extra[:6]}")


def compare_pins(where, pins):
    for name in sorted(set(netlist) - set(pins)):
        fail(where, f"{name} is missing, netlist {netlist[name]}")
    for name in sorted(set(pins) - set(netlist)):
        fail(where, f"{name} is not a netlist port")
    for name in sorted(set(pins) & set(netlist)):
        if pins[name] != netlist[name]:
            fail(where, f"{name} is {pins[name]}, netlist {netlist[name]}")


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------


def rectangles(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def edge_of(x0, y0, x1, y1):
    edges = []
    if x0 <= 0:
        edges.append("west")
    if x1 >= DIE_WIDTH:
        edges.append("east")
    if y0 <= 0:
        edges.append("south")
    if y1 >= DIE_HEIGHT:
        edges.append("north")
    return edges


def check_abstract(path):
    where = "lef"
    text = text_of(path, where)
    if text is None:
        return
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}", text, re.M | re.S)
    if not macro:
        fail(where, f"no MACRO {DESIGN}")
        return
    body = macro.group(1)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(where, "no SIZE")
    elif abs(float(size[1]) - DIE_WIDTH) > OUTLINE_GRID or abs(float(size[2]) - DIE_HEIGHT) > OUTLINE_GRID:
        fail(where, f"outline {size[1]} x {size[2]} um, frozen die {DIE_WIDTH} x {DIE_HEIGHT} um")
    else:
        print(f"lef outline {size[1]} x {size[2]} um")

    if re.search(r"\bTopMetal2\b", text):
        fail(where, "names TopMetal2")

    pins = {}
    supplies = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        use = use[1] if use else "SIGNAL"
        shapes = rectangles(pin)
        if not direction or not shapes:
            fail(where, f"pin {name} has no direction or no shape")
            continue
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, shapes)
            continue
        pins[name] = direction[1].lower()
        for layer, *box in shapes:
            edges = edge_of(*box)
            if len(edges) != 1:
                fail(where, f"pin {name} lies on {edges or 'no edge'}")
                continue
            if layer != EDGE_LAYERS[edges[0]]:
                fail(where, f"pin {name} on the {edges[0]} edge is on {layer}, not {EDGE_LAYERS[edges[0]]}")
            wanted = next((edge for prefix, edge in PIN_EDGES.items() if name.startswith(prefix)), None)
            if wanted and edges[0] != wanted:
                fail(where, f"pin {name} lies on the {edges[0]} edge, not the {wanted}")
    compare_pins(where, pins)
    print(f"lef signal pins {len(pins)}, netlist ports {len(netlist)}")

    # The supply pins are the power grid's TopMetal1 straps, as many as the
    # layout session counted in the database
    layout_log = text_of(views / "logs" / "layout.log", where) or ""
    for name, use in SUPPLY_PINS.items():
        if name not in supplies:
            fail(where, f"no supply pin {name}")
            continue
        found_use, shapes = supplies[name]
        layers = {layer for layer, *box in shapes}
        counted = re.search(rf"^supply pin {name}: (\d+) TopMetal1 straps$", layout_log, re.M)
        if found_use != use:
            fail(where, f"supply pin {name} is USE {found_use}, not {use}")
        if layers != {"TopMetal1"}:
            fail(where, f"supply pin {name} is on {sorted(layers)}, not TopMetal1 alone")
        if not counted:
            fail(where, f"the layout log gives no strap count for {name}")
        elif int(counted[1]) != len(shapes):
            fail(where, f"supply pin {name} has {len(shapes)} shapes, the layout {counted[1]} straps")
        else:
            print(f"lef supply pin {name}: USE {found_use}, {len(shapes)} TopMetal1 straps")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    if layers != set(OBSTRUCTION_LAYERS):
        fail(where, f"obstructions on {sorted(layers)}, not {' to '.join(OBSTRUCTION_LAYERS[::5])}")
    else:
        print(f"lef obstructions on {', '.join(OBSTRUCTION_LAYERS)}")


check_abstract(views / f"{DESIGN}.lef")

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_groups(text):
    """Groups as (kind, arguments, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                    position += 1
                elif tokens[position] == ";":
                    position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        return kind, arguments, attributes, children

    kind = tokens[0]
    end = tokens.index(")")
    arguments = [token.strip('"') for token in tokens[2:end]]
    position = end + 2
    return group(kind, arguments)


def liberty_pins(path, where):
    text = text_of(path, where)
    if text is None:
        return None
    try:
        library = liberty_groups(text)
    except (ValueError, IndexError) as error:
        fail(where, f"cannot parse {path}: {error}")
        return None
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [DESIGN]]
    if len(cells) != 1:
        fail(where, f"{len(cells)} cells named {DESIGN}")
        return None
    pins = {}
    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            pins[arguments[0]] = attributes.get("direction")
        elif kind == "bus":
            for _, bit, bit_attributes, _ in (child for child in children if child[0] == "pin"):
                pins[bit[0]] = bit_attributes.get("direction", attributes.get("direction"))
    return pins


for corner in CORNERS:
    where = f"liberty {corner}"
    pins = liberty_pins(views / f"{DESIGN}_{corner}.lib", where)
    if pins is not None:
        compare_pins(where, pins)
        print(f"liberty {corner}: {len(pins)} pins")

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

for corner, scale in CAPACITANCE.items():
    where = f"spef {corner}"
    path = views / f"{DESIGN}_{corner}.spef"
    try:
        with open(path) as stream:
            head = [next(stream, "") for _ in range(40)]
    except OSError as error:
        fail(where, f"cannot read {path} ({error.strerror})")
        continue
    design = re.search(r'^\*DESIGN "(\S+)"', "".join(head), re.M)
    unit = re.search(r"^\*C_UNIT (\S+) PF$", "".join(head), re.M)
    if not design or design[1] != DESIGN:
        fail(where, f"not the parasitics of {DESIGN}")
    elif not unit or unit[1] != scale:
        fail(where, f"capacitance unit {unit[1] if unit else 'missing'}, not {scale} pF")
    else:
        print(f"spef {corner}: capacitance unit {scale} pF")

# -----------------------------------------------------------------------------
# Logs of the timer
# -----------------------------------------------------------------------------

BANNER = re.compile(r"^(OpenROAD \S+\s*|Features included .*|This program is licensed .*"
                    r"|Components of this program .*|\[INFO (ORD-0030|ODB-0227)\] .*|)$")
WORST = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
SLACK = re.compile(r"^slack (\w+) (block|model) (\S+) (setup|hold) (-?\d+\.\d+|none)$")
ANNOTATION = re.compile(r"^unannotated drivers (\d+)$")
UNLOADED = re.compile(r"^unloaded drivers \d+$")


def read_log(name, step, corner):
    """Lines of a finished session, each known, or None."""
    where = f"log {name}"
    text = text_of(logs / name, where)
    if text is None:
        return None
    lines = text.splitlines()
    if f"check_views: done {step} {corner}" not in lines:
        fail(where, "the session did not finish")
        return None
    return lines


# Every line that the timer prints while it reads a constraint file is a
# finding, unmatched names among them
for mode in MODES:
    where = f"sdc {mode}"
    text = text_of(views / f"{DESIGN}_{mode}.sdc", where)
    if text is not None:
        if "Generated by " not in "\n".join(text.splitlines()[:3]):
            fail(where, "does not say that it is generated")
        for word in ("source", "at_mean_arrival", "/opt/signoff", "clock_tree_built"):
            if re.search(rf"^[^#]*{re.escape(word)}", text, re.M):
                fail(where, f"still uses {word}")
    for corner in CORNERS:
        name = f"sdc_{mode}_{corner}.log"
        lines = read_log(name, "sdc", corner)
        if lines is None:
            continue
        inside = False
        worst = {}
        for line in lines:
            if line == f"check_views: begin sdc {mode}":
                inside = True
            elif line == f"check_views: end sdc {mode}":
                inside = False
            elif inside and WORST.match(line):
                side, slack = WORST.match(line).groups()
                worst[side] = float(slack)
            elif not BANNER.match(line) and not line.startswith("check_views: done"):
                fail(f"log {name}", f"unexpected line: {line.strip()}")
        if len(worst) != 2:
            fail(f"log {name}", "no worst slack after reading the constraints")
        else:
            print(f"sdc {mode} at {corner}: read clean")

# Port slacks of the model against those of the routed block
compared = 0
largest = 0.0
for corner in CORNERS:
    slacks = {}
    for step in ("block", "model"):
        name = f"{step}_{corner}.log"
        lines = read_log(name, step, corner)
        if lines is None:
            continue
        annotated = step == "model"
        for line in lines:
            slack = SLACK.match(line)
            annotation = ANNOTATION.match(line)
            if slack and slack[1] == corner:
                slacks[(slack[2], slack[3], slack[4])] = slack[5]
            elif annotation:
                annotated = True
                if int(annotation[1]):
                    fail(f"log {name}", f"{annotation[1]} drivers without parasitics")
            elif UNLOADED.match(line):
                continue
            elif not BANNER.match(line) and not line.startswith("check_views: done"):
                fail(f"log {name}", f"unexpected line: {line.strip()}")
        if not annotated:
            fail(f"log {name}", "no count of drivers without parasitics")
    ports = sorted({(port, check) for step, port, check in slacks})
    for port, check in ports:
        block = slacks.get(("block", port, check), "none")
        model = slacks.get(("model", port, check), "none")
        if "none" in (block, model):
            fail(f"timing {corner}", f"{port} {check}: block {block}, model {model}")
            continue
        difference = (float(model) - float(block)) * 1000
        largest = max(largest, abs(difference))
        compared += 1
        state = "ok" if -PESSIMISM_PS <= difference <= OPTIMISM_PS else "FAIL"
        print(f"{corner:<8} {port:<17} {check:<5} block {float(block):8.3f}  model {float(model):8.3f}"
              f"  {difference:+6.1f} ps  {state}")
        if state != "ok":
            fail(f"timing {corner}", f"{port} {check} differs by {difference:+.1f} ps")
if compared != COMPARED_CHECKS * len(CORNERS):
    fail("timing", f"{compared} port checks compared, {COMPARED_CHECKS * len(CORNERS)} expected")
print(f"port timing: {compared} checks, largest difference {largest:.1f} ps,"
      f" tolerance {OPTIMISM_PS:.0f} ps optimistic and {PESSIMISM_PS:.0f} ps pessimistic")

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

gds = views / f"{DESIGN}.gds"
if not gds.is_file() or gds.stat().st_size == 0:
    fail("gds", f"no {gds}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"check_views: {len(failures)} failures")
print("check_views: all views agree")
