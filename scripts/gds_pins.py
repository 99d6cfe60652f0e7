# Pin shapes of the top cell from datatype 16 to the drawing datatype 20 too
import pya

PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for name, number in PIN_LAYERS.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    region = pya.Region(top.shapes(pins))
    top.shapes(drawing).insert(region)
    copied += region.count()

if copied == 0:
    raise SystemExit("GDS: no pin shapes on datatype 16 in " + top.name)
layout.write(output)
print("GDS: %s, %d pin shapes copied to datatype 20" % (top.name, copied))
