# Routed layout picture from the final GDS: metals M2 to M9 and the macros
#
# klayout -zz -r scripts/routed_image.py -rd gds=6_final.gds -rd image=OUT.png [-rd width=800]

import pya

# GDS layer, colour, name; the lower layers are drawn first
layers = [
    (235, 0x808080, "boundary"),
    (20, 0x4a7fd6, "M2"),
    (30, 0x3ca852, "M3"),
    (40, 0xd69a2d, "M4"),
    (50, 0xb04ad6, "M5"),
    (60, 0xd64a4a, "M6"),
    (70, 0x2dbfc4, "M7"),
    (80, 0x606060, "M8"),
    (90, 0x202020, "M9"),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, colour, name in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if number < 80 else 1
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1600))
view.save_image(image, width, width * 13 // 20)
print(f"routed image {image}")
