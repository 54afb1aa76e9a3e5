# -----------------------------------------------------------------------------
# layer_changes.py
# Layers on which two layouts of the block differ
# -----------------------------------------------------------------------------

# Run with: klayout -b -r scripts/layer_changes.py -rd before=A.gds
# -rd after=B.gds -rd layer_props=KIT.lyp. Each layer of the two top cells
# is flattened and compared by XOR. The script prints the area that differs
# on every layer and the layers that carry any difference, named as the
# kit's layer properties name them.

import sys
import xml.etree.ElementTree as xml

import klayout.db as db

before_file = globals()["before"]
after_file = globals()["after"]

names = {}
for entry in xml.parse(globals()["layer_props"]).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    if "/" in source and entry.findtext("name"):
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = entry.findtext("name")

layouts = []
for name in (before_file, after_file):
    layout = db.Layout()
    layout.read(name)
    layouts.append(layout)

before_layout, after_layout = layouts
before_top = before_layout.top_cell()
after_top = after_layout.top_cell()
if before_top.name != after_top.name:
    sys.exit(f"layer_changes: top cells differ: {before_top.name} and {after_top.name}")

layers = {}
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info

changed = []
for key in sorted(layers):
    regions = []
    for layout, top in ((before_layout, before_top), (after_layout, after_top)):
        index = layout.find_layer(layers[key])
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = True
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * before_layout.dbu * before_layout.dbu
    name = names.get(key, f"{key[0]}/{key[1]}")
    print(f"layer {name:<18} {key[0]:>3}/{key[1]:<3} {difference.count():>6} differing shapes {area:>10.3f} um2")
    if not difference.is_empty():
        changed.append(name)

print(f"layer_changes: {len(changed)} of {len(layers)} layers differ: {' '.join(changed)}")
