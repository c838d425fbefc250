# Pin shapes of the top cell copied onto drawn metal
#
# The flow streams pins on the pin datatype (16) alone. The DRC deck and the
# top level's router see only drawn metal (datatype 20), so every pin shape
# of li1 and met1 to met5 is copied there. Run with
# klayout -b -r gds_pin_shapes.py -rd gds=IN.gds -rd output=OUT.gds

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"{gds}: no single top cell")

copied = 0
for name, number in LAYERS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"{name}: {shapes.size()} pin shapes")

if copied == 0:
    sys.exit(f"{gds}: no pin shapes found on datatype {PIN}")
layout.write(output)
print(f"{copied} pin shapes copied to datatype {DRAWING} in {top.name}")
