# Layout picture for the README: cells coloured by unit, macros outlined and named, and die
#
# klayout -zz -r scripts/layout_image.py -rd placed=PLACED.def -rd image=OUT.png -rd lefs="A.lef B.lef"
# (optional -rd pixels=WIDTH)

import re

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0xbcbd22, 0x17becf, 0x393b79, 0xfdd835, 0x76ff03, 0x37474f, 0x00897b]

sizes = {}
blocks = set()
for path in lefs.split():
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        if master and re.match(r"\s*CLASS\s+BLOCK", line):
            blocks.add(master)

text = open(placed).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mvv")
layers = {}
centres = {}
macros = []


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layer_of("die")).insert(box(*die))
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if re.match(r"(TAPCELL|FILLER|DECAP)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / scale, int(y) / scale
    if master in blocks:
        unit = "macro"
        index = re.search(r"\[(\d+)\\?\]", name)
        label = ("SB" if "bank" in name else "LB") + (index.group(1) if index else "")
        macros.append((label, x0 + width / 2, y0 + height / 2))
    else:
        # Tree and repair buffers named after a net of a unit count with the top level
        prefix = name.split("/")[0] if "/" in name else "top"
        unit = prefix if re.fullmatch(r"u_\w+", prefix) else "top"
        total = centres.setdefault(unit, [0.0, 0.0, 0])
        total[0] += x0
        total[1] += y0
        total[2] += 1
    top.shapes(layer_of(unit)).insert(box(x0, y0, x0 + width, y0 + height))

# Legend beside the die, one swatch a unit
labels = layer_of("labels")
step = (die[3] - die[1]) / 16
for row, unit in enumerate(sorted(centres, key=lambda unit: (unit == "top", unit))):
    x = die[2] + step * 0.4
    y = die[3] - step * (row + 1)
    top.shapes(layer_of(unit)).insert(box(x, y, x + step * 0.6, y + step * 0.6))
    caption = "top level and buffers" if unit == "top" else unit
    top.shapes(labels).insert(pya.DText(caption, x + step * 0.9, y + step * 0.3))

top.shapes(layer_of("extent")).insert(box(die[0], die[1], die[2] + step * 7.5, die[3]))

for name, x, y in macros:
    top.shapes(labels).insert(pya.DText(name, x, y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "8")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "mvv"
view.add_missing_layers()
colour = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name
    if name == "die":
        properties.fill_color = properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif name == "macro":
        properties.fill_color = 0xd0d0d0
        properties.frame_color = 0x000000
        properties.width = 2
        properties.dither_pattern = 0
    elif name == "extent":
        properties.visible = False
    elif name == "top":
        properties.fill_color = properties.frame_color = 0xa0a0a0
        properties.dither_pattern = 0
    elif name == "labels":
        properties.frame_color = properties.fill_color = 0x000000
    else:
        properties.fill_color = properties.frame_color = COLOURS[colour % len(COLOURS)]
        properties.dither_pattern = 0
        colour += 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
size = int(pixels) if "pixels" in globals() else 1600
view.save_image(image, size, int(size * 0.65))
