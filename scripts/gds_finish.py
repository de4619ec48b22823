# Final GDS: pin shapes on drawing too, and the database's metal fill
import re

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

# Pin shapes of li1 and met1 to met5, copied from the pin datatype (16) to drawing (20)
for layer in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Metal fill from the DEF's FILLS section
# The stream leaves the fill out and only opens empty layers for it, on
# numbers that the kit does not use. Those are dropped, and every fill
# rectangle goes onto the kit's fill layer of its metal.
fill_layers = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 28 and (info.layer, info.datatype) not in fill_layers.values():
        if top.shapes(index).is_empty():
            layout.delete_layer(index)

rectangle = re.compile(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+OPC)?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
targets = {name: layout.layer(*numbers) for name, numbers in fill_layers.items()}
counts = dict.fromkeys(fill_layers, 0)
scale = None
in_fills = False
with open(def_file) as source:
    for line in source:
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = layout.dbu * int(line.split()[3])
        elif line.startswith("FILLS "):
            in_fills = True
        elif line.startswith("END FILLS"):
            break
        elif in_fills:
            match = rectangle.search(line)
            if not match:
                raise SystemExit(f"fill entry not understood: {line.strip()}")
            name = match.group(1)
            x0, y0, x1, y1 = (round(int(value) / scale) for value in match.group(2, 3, 4, 5))
            top.shapes(targets[name]).insert(db.Box(x0, y0, x1, y1))
            counts[name] += 1

for name, count in counts.items():
    print(f"{name} fill: {count} rectangles on {fill_layers[name][0]}/{fill_layers[name][1]}")

layout.write(output)
