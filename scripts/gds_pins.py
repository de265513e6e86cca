import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_pins.py IN.gds OUT.gds")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# met1 to met5 of sky130
copied = 0
for layer in (68, 69, 70, 71, 72):
    source = layout.find_layer(layer, 16)
    if source is None:
        continue
    target = layout.layer(layer, 20)
    shapes = top.shapes(source)
    for shape in shapes.each():
        top.shapes(target).insert(shape)
        copied += 1

if copied == 0:
    sys.exit("gds_pins.py: no pin shapes on datatype 16 in " + sys.argv[1])
layout.write(sys.argv[2])
print(f"gds_pins.py: {copied} pin shapes copied to datatype 20")
