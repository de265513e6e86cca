import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_pin_list.py LAYOUT.gds CELL")

# sky130 metal layers with their drawing (20), pin (16) and label (5) datatypes
LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
DRAWING, PIN, LABEL = 20, 16, 5

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[2])
if cell is None:
    sys.exit(f"gds_pin_list.py: no cell {sys.argv[2]} in {sys.argv[1]}")
unit = layout.dbu


def um(value):
    return f"{value * unit:.3f}"


box = cell.bbox()
print("bbox", um(box.left), um(box.bottom), um(box.right), um(box.top))

# each pin shape is named by the labels that fall inside it
for number, layer in LAYERS.items():
    shapes = layout.find_layer(number, PIN)
    labels = layout.find_layer(number, LABEL)
    drawing = layout.find_layer(number, DRAWING)
    pins = []
    if shapes is not None:
        for shape in cell.shapes(shapes).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            pins.append([shape.bbox(), set()])
    texts = []
    if labels is not None:
        texts = [(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(labels).each(db.Shapes.STexts)]
    for name, x, y in texts:
        inside = [pin for pin in pins if pin[0].contains(db.Point(x, y))]
        if not inside:
            print("stray", name, layer, um(x), um(y))
        for pin in inside:
            pin[1].add(name)
    # An unlabelled shape takes the name of the labelled pin shapes that it
    # touches: the supply pins of the abstract are squares at the die edge,
    # and only the longer feed shapes behind them carry the labels.
    labelled = [(shape, set(names)) for shape, names in pins if names]
    for pin in pins:
        if not pin[1]:
            pin[1] = {name for shape, names in labelled if shape.touches(pin[0]) for name in names}
    seen = set()
    for shape, names in pins:
        key = (shape.left, shape.bottom, shape.right, shape.top)
        if key in seen:
            continue
        seen.add(key)
        if len(names) != 1:
            print("unnamed" if not names else "ambiguous", layer, um(shape.left), um(shape.bottom), um(shape.right), um(shape.top),
                  *sorted(names))
            continue
        # The chip's extraction sees only the drawing datatype, so every pin
        # shape must be drawn there as well, box for box.
        copies = [] if drawing is None else cell.shapes(drawing).each_overlapping(db.Shapes.SBoxes | db.Shapes.SPolygons, shape)
        if not any(copy.bbox() == shape for copy in copies):
            print("undrawn", layer, um(shape.left), um(shape.bottom), um(shape.right), um(shape.top), *sorted(names))
            continue
        print("pin", names.pop(), layer, um(shape.left), um(shape.bottom), um(shape.right), um(shape.top))
