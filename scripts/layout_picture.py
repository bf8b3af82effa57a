# ------------------------------------------------------------------
# layout_picture.py  Small picture of a level's final GDS
# ------------------------------------------------------------------

# klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds
#   -rd lyp=LAYERS.lyp -rd out=PICTURE.png -rd width=600

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Drawn metal from M2 to M7 shows the macros and the routing; the
# power mesh on M8 and M9 would cover the rest at this size.
shown = ("M2 drawing", "M3 drawing", "M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing")
for layer in view.each_layer():
    layer.visible = any(name in layer.name for name in shown)
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.86))
