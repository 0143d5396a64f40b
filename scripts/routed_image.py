# Routed layout picture from the final GDS, in the kit's layer colours
#
# klayout -zz -r scripts/routed_image.py -rd gds=6_final.gds -rd image=OUT.png -rd layers=asap7.lyp

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1040)
print(f"routed image {image}")
