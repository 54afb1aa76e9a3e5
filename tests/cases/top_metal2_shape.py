# -----------------------------------------------------------------------------
# top_metal2_shape.py
# Final GDS with one rectangle on TopMetal2
# -----------------------------------------------------------------------------

import pya

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cells()[0]

# A 10 um square at the middle of the die, on TopMetal2 drawing (134/0)
layer = layout.layer(134, 0)
middle = top.bbox().center()
half = int(5.0 / layout.dbu)
top.shapes(layer).insert(pya.Box(middle.x - half, middle.y - half,
                                 middle.x + half, middle.y + half))

layout.write(out_file)
print(f"top_metal2_shape: {out_file} has one TopMetal2 rectangle at {middle}")
