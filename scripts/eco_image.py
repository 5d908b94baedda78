# Draws a metal-only change on the top's final DEF: die, macros, spare groups, the spares that the change took and
# the wires of the nets that it routed.
# Run as: klayout -zz -r scripts/eco_image.py -rd layout_def=FILE -rd lefs="LEF ..." -rd changed=FILE
#   -rd image=PNG -rd width=PIXELS
import re
import tempfile

import pya

# CELL SIZES
sizes = {}
for lef in lefs.split():
    name = None
    with open(lef) as source:
        for line in source:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

# DEF
with open(layout_def) as source:
    text = source.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1)) for value in value]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)
nets = text[text.index("\nNETS"):text.index("END NETS")]
changed_names = set(line.strip() for line in open(changed) if line.strip())
# A spare is taken where a routed net reaches one of its pins
used_names = set()
for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", nets, re.M | re.S):
    if match.group(1) in changed_names:
        head = re.split(r"\+", match.group(2))[0]
        used_names |= set(name for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head) if name.startswith("spare_g"))

# SHAPES
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("change")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "spare", "used", "met1", "met2", "met3"], 1)}
points = [pya.Point(die[index], die[index + 1]) for index in range(0, len(die), 2)]
if len(points) == 2:
    top.shapes(layers["die"]).insert(pya.Box(points[0], points[1]))
else:
    top.shapes(layers["die"]).insert(pya.Polygon(points))
for instance, master, x, y, orient in placed:
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x) + int(cell_width * units), int(y) + int(cell_height * units))
    if instance in used_names:
        top.shapes(layers["used"]).insert(box.enlarged(12 * units, 12 * units))
    elif instance.startswith("spare_g"):
        top.shapes(layers["spare"]).insert(box.enlarged(3 * units, 3 * units))
    elif cell_width > 100 and cell_height > 100:
        top.shapes(layers["macro"]).insert(box)

# WIRES
# Each routed statement is a layer and a run of points, where * repeats the last coordinate. Wires are drawn
# 3 um wide, so that they show at the picture's scale.
for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", nets, re.M | re.S):
    if match.group(1) not in changed_names:
        continue
    for part in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
        tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\bmet[1-5]\b|\bli1\b)", part)
        layer = None
        last = None
        path = []
        for x, y, name in tokens:
            if name:
                layer = name
                continue
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            path.append(pya.Point(px, py))
        if layer in layers and len(path) > 1:
            top.shapes(layers[layer]).insert(pya.Path(path, 3 * units))

# PICTURE
file = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(file)
view = pya.LayoutView()
view.load_layout(file, False)
view.max_hier()
view.clear_layers()
for name, colour, pattern in [
    ("die", "#808080", 1),
    ("macro", "#d0d0d0", 0),
    ("spare", "#a0a0a0", 0),
    ("met1", "#20a020", 0),
    ("met2", "#2060e0", 0),
    ("met3", "#e08000", 0),
    ("used", "#e02020", 0),
]:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (list(layers).index(name) + 1)
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.bbox()
size = int(width)
height = int(size * box.height() / box.width())
view.save_image(image, size, height)
