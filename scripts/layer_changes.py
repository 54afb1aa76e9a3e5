# -----------------------------------------------------------------------------
# layer_changes.py
# Layer-by-layer XOR of two GDS files
# -----------------------------------------------------------------------------

import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya
except ImportError:
    import klayout.db as pya

# A metal-only change may redraw every datatype of Metal1 to Metal5 and Via1
# to Via4 (8 19 10 29 30 49 50 66 67), since pins, labels and fill follow the
# rerouted wires. All other layers must stay exactly as they were: those
# below Metal1, markers and boundaries, and TopVia1 to TopMetal2 (125 126 133
# 134), which hold the supply straps or must stay empty.
ROUTING   = {8, 19, 10, 29, 30, 49, 50, 66, 67}
TOP_METAL = {125, 126, 133, 134}

THREADS      = 4
TILE_MICRONS = 200.0

start = time.time()


# KLayout's batch mode ends with status 0 on sys.exit with a message, so
# the message is printed and the status is given as a number
def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

options = {}
for name in ("before", "after", "layer_props", "top"):
    options[name] = globals().get(name, "")
    if not options[name]:
        fail(f"no {name} given (-rd {name}=...)")

try:
    properties = ElementTree.parse(options["layer_props"]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {options['layer_props']}: {error}")
layer_names = {}
for entry in properties.iter("properties"):
    match = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
    if match and entry.findtext("name"):
        layer_names[(int(match[1]), int(match[2]))] = entry.findtext("name")


def read(gds_file):
    layout = pya.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail(f"cannot read {gds_file}: {error}")
    top = layout.cell(options["top"])
    if top is None or top.bbox().empty():
        fail(f"{gds_file} has no top cell {options['top']} with shapes")
    return layout, top


# An optional window in um limits the compare to the shapes that overlap
# it, in both files alike
window_text = globals().get("window", "")
window = None
if window_text:
    try:
        window = pya.DBox(*[float(value) for value in window_text.split()])
    except (TypeError, ValueError):
        fail(f"window must be four numbers in um, not '{window_text}'")

before, before_top = read(options["before"])
after, after_top = read(options["after"])
if abs(before.dbu - after.dbu) > 1e-9:
    fail(f"database units differ: {before.dbu} and {after.dbu}")
dbu = before.dbu

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------


def shapes(layout, top, key):
    if window is not None:
        return top.begin_shapes_rec_overlapping(layout.layer(*key), window)
    return top.begin_shapes_rec(layout.layer(*key))


# Polygons are merged and compared tile by tile on four threads. The pieces
# only in one file are then merged again, since a tile edge splits them.
def compare_polygons(key):
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE_MICRONS, TILE_MICRONS)
    processor.input("before", shapes(before, before_top, key))
    processor.input("after", shapes(after, after_top, key))
    only_before = pya.Region()
    only_after = pya.Region()
    processor.output("only_before", only_before)
    processor.output("only_after", only_after)
    processor.queue("var difference = before ^ after; "
                    "_output(only_before, difference & before); "
                    "_output(only_after, difference & after);")
    processor.execute(f"layer {key[0]}/{key[1]}")
    only_before.merge()
    only_after.merge()
    return only_before, only_after


# Texts are compared by position and string, with the string carried as a
# property of a one-unit box
def compare_texts(key):
    boxes = []
    for layout, top in ((before, before_top), (after, after_top)):
        boxes.append(pya.Texts(shapes(layout, top, key)).polygons(1, "text"))
    if boxes[0].is_empty() and boxes[1].is_empty():
        return 0, 0
    same = pya.Region.SamePropertiesConstraint
    return (boxes[0].not_(boxes[1], same).count(),
            boxes[1].not_(boxes[0], same).count())


keys = sorted({(info.layer, info.datatype)
               for layout in (before, after) for info in layout.layer_infos()})

print(f"{'layer':<22} {'gds':<7} {'before':>8} {'after':>8} {'area um2':>12} "
      f"{'texts':>13}  class")
changed = {"routing": [], "base": [], "top metal": []}
for key in keys:
    only_before, only_after = compare_polygons(key)
    texts_before, texts_after = compare_texts(key)
    if only_before.is_empty() and only_after.is_empty() and not (texts_before or texts_after):
        continue
    name = layer_names.get(key, f"{key[0]}/{key[1]}")
    kind = "routing" if key[0] in ROUTING else "top metal" if key[0] in TOP_METAL else "base"
    changed[kind].append(name)
    area = (only_before.area() + only_after.area()) * dbu * dbu
    texts = f"{texts_before}/{texts_after}"
    print(f"{name:<22} {f'{key[0]}/{key[1]}':<7} {only_before.count():>8} "
          f"{only_after.count():>8} {area:>12.3f} {texts:>13}  {kind}")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

seconds = time.time() - start
total = sum(len(names) for names in changed.values())
if window is not None:
    print(f"layer_changes: compared within the window {window} um alone")
print(f"layer_changes: {total} of {len(keys)} layers differ "
      f"({len(changed['routing'])} routing, {len(changed['base'])} base, "
      f"{len(changed['top metal'])} top metal) in {seconds:.1f} s")
failed = False
for kind in ("base", "top metal"):
    if changed[kind]:
        print(f"FAIL: {kind} layers changed: {', '.join(changed[kind])}")
        failed = True
if failed:
    sys.exit(1)
print("layer_changes: PASS, only routing layers differ" if total else
      "layer_changes: PASS, no layer differs")
