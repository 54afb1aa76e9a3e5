# -----------------------------------------------------------------------------
# moved_cell_gds.py
# Final GDS with one standard cell moved a site
# -----------------------------------------------------------------------------

import sys

import pya

SITE_MICRONS = 0.48

# The writer keeps each instance name as GDS property 1
NAME_PROPERTY = 1

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cells()[0]

# Named instance, or the first logic cell by name
try:
    instance_name
except NameError:
    instance_name = ""
candidates = []
for instance in top.each_inst():
    cell_name = instance.cell.name
    name = instance.property(NAME_PROPERTY)
    if not name or not cell_name.startswith("sg13g2_"):
        continue
    if cell_name.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")):
        continue
    if instance_name in ("", name):
        candidates.append((name, instance))
if not candidates:
    print(f"moved_cell_gds: no standard-cell instance {instance_name} in {in_file}")
    sys.exit(1)
name, instance = min(candidates, key=lambda candidate: candidate[0])

step = int(round(SITE_MICRONS / layout.dbu))
instance.transform(pya.Trans(step, 0))
layout.write(out_file)
print(f"moved_cell_gds: {out_file} has {name} ({instance.cell.name}) "
      f"moved by {SITE_MICRONS} um to {instance.trans}")

# A window of 100 um around the cell, for a compare of that area alone
box = instance.dbbox()
centre = box.center()
with open(out_file + ".window", "w") as handle:
    handle.write(f"{centre.x - 50:.3f} {centre.y - 50:.3f} {centre.x + 50:.3f} {centre.y + 50:.3f}\n")
