# Layout picture: the GDS drawn with the platform's layer colours
# Usage: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r flow/picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 640)
