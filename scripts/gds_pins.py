# Pin shapes of the final GDS, copied from the pin datatype (16) to drawing (20)
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# li1, met1 to met5
for layer in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(output)
