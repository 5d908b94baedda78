import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# PIN SHAPES
# The flow writes the block's pins on the pin datatype alone. The same
# shapes go on the drawing datatype, or wires of the next level can stop
# short of them.
PIN, DRAWING = 16, 20
copied = 0
for layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, PIN)
    if pin is None:
        continue
    drawing = layout.layer(layer, DRAWING)
    shapes = top.shapes(pin)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

if copied == 0:
    sys.exit(f"no pin shapes in {top_name}")
layout.write(target)
print(f"copied {copied} pin shapes to datatype {DRAWING}")
