# ---------------------------------------------------------------------------
# layout_picture.py    Overview picture of the routed layout
# ---------------------------------------------------------------------------
# klayout -b -r flow/layout_picture.py -rd input=IN.gds -rd lyp=LAYERS.lyp -rd output=OUT.png

import pya

view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(output, 2385, 1590)
print("layout picture: %s" % output)
