# -----------------------------------------------------------------------------
# picture_gds.py
# PNG of the merged GDS with the kit's layer colours
# -----------------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1400, 950)
print(f"picture_gds: wrote {out_file}")
