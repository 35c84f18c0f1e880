# Layout picture of a GDS file, run as
#   klayout -zz -rd gds=FILE -rd png=FILE [-rd lyp=FILE] -r flow/common/gds_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1600)
