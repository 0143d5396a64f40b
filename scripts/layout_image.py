# Placement picture for the README: cells coloured by unit, macros and die
#
# klayout -zz -r scripts/layout_image.py -rd placed=PLACED.def -rd image=OUT.png -rd lefs="A.lef B.lef"

import re

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0xad494a, 0x637939, 0x843c39]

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
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / scale, int(y) / scale
    if master in blocks:
        unit = "macro"
    else:
        unit = name.split("/")[0] if "/" in name else "top"
        total = centres.setdefault(unit, [0.0, 0.0, 0])
        total[0] += x0
        total[1] += y0
        total[2] += 1
    top.shapes(layer_of(unit)).insert(box(x0, y0, x0 + width, y0 + height))

labels = layer_of("labels")
for unit, (x_sum, y_sum, count) in centres.items():
    if count > 200:
        top.shapes(labels).insert(pya.DText(unit, x_sum / count, y_sum / count))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "6")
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
        properties.fill_color = properties.frame_color = 0x505050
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
view.save_image(image, 1600, 1040)
