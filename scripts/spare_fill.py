"""The production layout's metal fill for the spare revision, less the fill near the tie wires.

  python3 scripts/spare_fill.py PRODUCTION.def ROUTED.def TECH.lef FILL.json KEPT.txt

A fill shape stays where the production layout has it unless a tie net's
wire or via on its layer comes within the fill rules' space to other metal
(space_to_non_fill of FILL.json). Every other net sees the fill it was
signed off with. KEPT.txt has "layer x0 y0 x1 y1" a shape, in database
units. Vias count as 0.8 um squares on each of their metals.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_spots  # noqa: E402

VIA_HALF = 400
BIN = 10000


def fail(message):
    sys.exit("spare_fill: " + message)


def production_fill(text):
    section = re.search(r"^FILLS (\d+) ;\n(.*?)^END FILLS", text, re.S | re.M)
    if not section:
        fail("no FILLS section in the production DEF")
    shapes = []
    for match in re.finditer(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+OPC)?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(2)):
        shapes.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    if len(shapes) != int(section.group(1)):
        fail("FILLS says %s shapes, %d read" % (section.group(1), len(shapes)))
    return shapes


def tie_metal(text, tech_lef):
    """Rectangles of every tie net's wiring, by layer."""
    widths, via_layers = eco_spots.tech_layers(tech_lef)
    via_layers.update(eco_spots.def_vias(text, widths))
    blocks, _, _ = eco_spots.net_blocks(text)
    found = {}
    ties = 0
    for name, block in blocks:
        if not re.match(r"spare_i\d+_tie_lo$", name):
            continue
        ties += 1
        routing = eco_spots.split_block(block)[1]
        if not routing:
            fail("tie net %s has no wiring" % name)
        shapes, _ = eco_spots.routing_shapes(routing, widths, via_layers)
        for shape in shapes:
            if shape[0] == "rect":
                found.setdefault(shape[1], []).append(shape[2:])
            else:
                _, _, via, x, y = shape
                for layer in via_layers[via]:
                    if layer in widths:
                        found.setdefault(layer, []).append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
    if not ties:
        fail("no tie nets in the routed DEF")
    return found, ties


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    rules = json.load(open(argv[4]))["layers"]
    fills = production_fill(open(argv[1]).read())
    wires, ties = tie_metal(open(argv[2]).read(), argv[3])

    bins = {}
    for layer, rects in wires.items():
        for box in rects:
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    bins.setdefault((layer, bx, by), []).append(box)

    kept = []
    dropped = {}
    for layer, x0, y0, x1, y1 in fills:
        if layer not in rules:
            fail("no fill rule for " + layer)
        space = round(rules[layer]["non-opc"]["space_to_non_fill"] * 1000)
        near = False
        for bx in range((x0 - space) // BIN, (x1 + space) // BIN + 1):
            for by in range((y0 - space) // BIN, (y1 + space) // BIN + 1):
                for wx0, wy0, wx1, wy1 in bins.get((layer, bx, by), ()):
                    if wx0 < x1 + space and wx1 > x0 - space and wy0 < y1 + space and wy1 > y0 - space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            dropped[layer] = dropped.get(layer, 0) + 1
        else:
            kept.append("%s %d %d %d %d\n" % (layer, x0, y0, x1, y1))
    open(argv[5], "w").write("".join(kept))
    print("spare_fill: %d tie nets; of %d production fill shapes %d kept, %d dropped near tie wires (%s)"
          % (ties, len(fills), len(kept), sum(dropped.values()),
             ", ".join("%s %d" % item for item in sorted(dropped.items())) or "none"))


if __name__ == "__main__":
    main(sys.argv)
