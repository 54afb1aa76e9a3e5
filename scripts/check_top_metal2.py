# -----------------------------------------------------------------------------
# check_top_metal2.py
# Fails on any shape drawn on TopMetal2
# -----------------------------------------------------------------------------

import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

# GDS numbers as the kit's KLayout layer properties give them
# (TopMetal1.drawing 126/0, TopMetal2.drawing 134/0), and its LEF/DEF
# layer map with them. Pins are on datatype 2, fill on 22 and text on 25.
# Every datatype of the layer counts, since a pin or fill shape on
# TopMetal2 is metal there as well.
TOP_METAL1 = 126
TOP_METAL2 = 134


# KLayout's batch mode ends with status 0 on sys.exit with a message, so
# the message is printed and the status is given as a number
def fail(message):
    print(f"check_top_metal2: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

try:
    gds_file
except NameError:
    gds_file = sys.argv[1] if len(sys.argv) > 1 else ""
if not gds_file:
    fail("no GDS given (-rd gds_file=FILE)")

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")

top_cells = layout.top_cells()
if len(top_cells) != 1:
    names = ", ".join(cell.name for cell in top_cells)
    fail(f"{gds_file} has {len(top_cells)} top cells ({names})")
top = top_cells[0]

# -----------------------------------------------------------------------------
# Count shapes, flattened through the hierarchy
# -----------------------------------------------------------------------------


def count_shapes(layer_number):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        shapes = layout.begin_shapes(top, index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[info.datatype] = count
    return counts


top_metal1 = count_shapes(TOP_METAL1)
top_metal2 = count_shapes(TOP_METAL2)

print(f"top cell {top.name} in {gds_file}")
print(f"{'layer':<10}  {'gds':<6}  {'shapes':>9}")
for name, number, counts in (("TopMetal1", TOP_METAL1, top_metal1),
                             ("TopMetal2", TOP_METAL2, top_metal2)):
    if not counts:
        print(f"{name:<10}  {f'{number}/*':<6}  {0:>9}")
    for datatype, count in sorted(counts.items()):
        print(f"{name:<10}  {f'{number}/{datatype}':<6}  {count:>9}")

if top_metal2:
    print(f"check_top_metal2: {sum(top_metal2.values())} shapes on TopMetal2")
    fail("TopMetal2 must stay empty")
print("check_top_metal2: TopMetal2 is empty")
