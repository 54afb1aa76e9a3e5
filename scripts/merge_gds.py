# -----------------------------------------------------------------------------
# merge_gds.py
# Routed DEF merged with the kit's cell layouts
# -----------------------------------------------------------------------------

import re
import sys

import pya

# The SRAM layouts carry a few empty placeholder cells of their bit kit
empty_allowed = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_"
    r"(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# LEF paths are given in full, because the technology file would look for
# them beside the DEF and silently drop the vias of any it misses
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: {def_file} has no cell {top}")
    sys.exit(1)

# Cell views from the LEF make way for the kit's layouts. The via cells
# that the DEF reader built stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    print(f"merge_gds: {errors} fault(s), no GDS written")
    sys.exit(1)

merged.write(out_file)
print(f"merge_gds: wrote {out_file} with {merged.cells()} cells")
