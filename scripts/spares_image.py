# Draws where the spare groups stand on the top's final DEF: die, macros, top flops and spare cells.
# Run as: klayout -zz -r scripts/spares_image.py -rd layout_def=FILE -rd lefs="LEF ..." -rd image=PNG -rd width=PIXELS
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

# SHAPES
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "flop": layout.layer(3, 0),
    "spare": layout.layer(4, 0),
}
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
    if instance.startswith("spare_g"):
        top.shapes(layers["spare"]).insert(box.enlarged(4 * units, 4 * units))
    elif "sdfxtp" in master:
        top.shapes(layers["flop"]).insert(box)
    elif cell_width > 100 and cell_height > 100:
        top.shapes(layers["macro"]).insert(box)

# PICTURE
file = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
layout.write(file)
view = pya.LayoutView()
view.load_layout(file, False)
view.max_hier()
view.clear_layers()
for name, source, colour, pattern in [
    ("die", "1/0", "#808080", 1),
    ("macro", "2/0", "#c0c0c0", 0),
    ("flop", "3/0", "#70a0ff", 0),
    ("spare", "4/0", "#e02020", 0),
]:
    props = pya.LayerPropertiesNode()
    props.source = source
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
