# Small picture of a layout for the records.
# klayout -zz -rd gds=FILE -rd png=FILE [-rd lyp=FILE] -r scripts/layout_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 800, 520)
