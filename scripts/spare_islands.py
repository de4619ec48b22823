"""Islands of spare cells in the free sites of a routed layout, planned on its DEF.

  python3 scripts/spare_islands.py plan ROUTED.def TECH.lef CELLS.lef SRAM.lef ... --out DIR [options]

Free sites are those that fill cells take. Each island holds one mix of
spares round its centre, in rows within --radius um of it, on sites whose
cells are fill only and outside the keep-out, the SRAM halos and the
regions of the DEF. The route that follows holds every other net as it is,
so a spare goes only where that wiring leaves its own first metal clear and
each input (and the tie output) has a way up: a met1 pad on the pin and a
via to met2 on it or a short way along met1, clear of every other net. Nor
does a spare go under the wiring of a net that --avoid names, whose room
the spare's own capacitance would take.

Islands go first beside the named groups (two double islands each), then
on a grid of --pitch, each grid point at the nearest place where its island
packs, and then wherever the rows are still further than --reach from an
island. Where no island that packs comes nearer than those already there,
the rows stay further away, and the plan says how far.

DIR gets islands.txt (one island a line, with the place it was aimed at),
spare_cells.txt ("name master x y orient island", database units),
spare_fill.txt (the fill cells to remove), spare_ties.txt ("net tie_cell
island") and banned.txt (sites that earlier passes took from failed
islands). With --keep, a later pass keeps every island of the pass before
but those in its failed.txt, which move off their sites.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402
import eco_spots  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"

# Island mixes: (kind, master, count). The kind names the spare.
BASIC = (
    ("sdfrtp", "sdfrtp_1", 2),
    ("nand2", "nand2_1", 2),
    ("nor2", "nor2_1", 2),
    ("xor2", "xor2_1", 2),
    ("inv", "inv_2", 2),
    ("mux2", "mux2_1", 1),
    ("a21oi", "a21oi_1", 1),
    ("buf", "buf_4", 1),
    ("dlygate4sd3", "dlygate4sd3_1", 1),
)
MIXES = {"basic": BASIC, "double": tuple((kind, master, 2 * count) for kind, master, count in BASIC)}
TIE_MASTER = "conb_1"

MET1_SPACING = 140
MET2_SPACING = 140
# Half sizes of the via pads (L1M1_PR, M1M2_PR)
L1M1_PAD = (145, 115)
M1M2_PAD1 = (160, 130)
M1M2_PAD2 = (130, 160)
MCON_HALF = 85


def fail(message):
    sys.exit("spare_islands: " + message)


# ---------------------------------------------------------------- LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0
        self.height = 0
        self.pins = {}      # name -> {"direction", "use", "shapes": {layer: [rects]}}
        self.obstructions = {}

    def inputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "OUTPUT" and pin["use"] in ("SIGNAL", "CLOCK")]


def read_masters(lef_paths):
    """Size, pins and obstructions of each macro, in database units (1 nm)."""
    masters = {}
    for path in lef_paths:
        master = None
        target = None
        layer = None
        pin = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = Master(words[1])
                masters[master.name] = master
                target = None
                continue
            if master is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == master.name:
                master = None
            elif words[0] == "SIZE" and target is None:
                master.width = round(float(words[1]) * 1000)
                master.height = round(float(words[3]) * 1000)
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "shapes": {}}
                target = master.pins[pin]["shapes"]
            elif words[0] == "OBS":
                pin = None
                target = master.obstructions
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and target is not None:
                layer = words[1]
                target.setdefault(layer, [])
            elif words[0] == "RECT" and target is not None and layer is not None:
                values = [float(value) for value in words[1:5]]
                target[layer].append(tuple(round(value * 1000) for value in values))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                target = None
    return masters


def via_pads(tech_lef, def_text):
    """Met1 and met2 rectangles of every via, about its centre."""
    pads = {}
    name = None
    layer = None
    for raw in open(tech_lef):
        words = raw.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and raw.startswith("VIA"):
            name = words[1]
            pads[name] = {}
            layer = None
        elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] == "RECT" and layer in ("met1", "met2"):
            pads[name].setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+).*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*ROWCOL (\d+) (\d+))?", entry, re.S)
        if not match or not rule:
            continue
        values = rule.groups()
        cut_x, cut_y, bottom, top, space_x, space_y = int(values[0]), int(values[1]), values[2], values[3], \
            int(values[4]), int(values[5])
        enclosure = [int(value) for value in values[6:10]]
        rows, columns = (int(values[10]), int(values[11])) if values[10] else (1, 1)
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        pads[match.group(1)] = {}
        for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            if layer in ("met1", "met2"):
                pads[match.group(1)].setdefault(layer, []).append(
                    (-half_x - ex, -half_y - ey, half_x + ex, half_y + ey))
    return pads


# ---------------------------------------------------------------- DEF

class Layout:
    """Rows, cells, forbidden areas and the free sites of a DEF."""

    def __init__(self, text, masters, halo):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units or units.group(1) != "1000":
            fail("the DEF must be in nanometres")
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(match.group(3)), int(match.group(4)), match.group(5), int(match.group(6)),
                              int(match.group(7))))
        if not self.rows:
            fail("no rows")
        steps = {row[4] for row in self.rows}
        if len(steps) != 1:
            fail("rows of several site widths")
        self.site = steps.pop()
        self.x0 = min(row[0] for row in self.rows)
        self.y0 = min(row[1] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        self.row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.row_ys = heights
        self.row_index = {y: index for index, y in enumerate(heights)}
        self.site_count = max((row[0] - self.x0) // self.site + row[3] for row in self.rows)
        self.orient = {}
        self.exists = numpy.zeros((len(heights), self.site_count), bool)
        for x, y, orient, count, _ in self.rows:
            if (x - self.x0) % self.site:
                fail("row at (%d, %d) off the site grid" % (x, y))
            if self.orient.setdefault(y, orient) != orient:
                fail("rows at y %d of both orientations" % y)
            start = (x - self.x0) // self.site
            self.exists[self.row_index[y], start:start + count] = True

        self.masters = masters

        # Forbidden areas: the keep-out (the hard placement blockage), each
        # SRAM with its halo, and the regions
        self.forbidden = []
        for match in re.finditer(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
            self.forbidden.append(("keep-out", tuple(int(value) for value in match.groups())))
        regions = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.S | re.M)
        for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 regions.group(1) if regions else "", re.M):
            self.forbidden.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
        self.halo = halo

    def read_cells(self, components):
        """Site use: 1 for fill, 2 for any other cell; SRAMs with their halos forbidden."""
        self.state = numpy.zeros(self.exists.shape, numpy.int8)
        for name, (master, status, x, y, orient) in components.items():
            if x is None:
                fail("cell %s has no place" % name)
            if eco_def.MACRO.search(master):
                size = self.masters.get(master)
                if size is None:
                    fail("no LEF for %s" % master)
                width, height = (size.height, size.width) if orient in ("E", "W", "FE", "FW") else \
                    (size.width, size.height)
                self.forbidden.append(("halo of " + name, (x - self.halo, y - self.halo, x + width + self.halo,
                                                           y + height + self.halo)))
                continue
            if y not in self.row_index:
                fail("cell %s off the rows" % name)
            width = self.masters[master].width // self.site
            start = (x - self.x0) // self.site
            self.state[self.row_index[y], start:start + width] = 1 if eco_def.FILLER.search(master) else 2

        # Sites that touch a forbidden area are never free
        self.allowed = self.exists.copy()
        for _, (x0, y0, x1, y1) in self.forbidden:
            rows = [index for index, y in enumerate(self.row_ys) if y < y1 and y + self.row_height > y0]
            first = max(0, (x0 - self.x0) // self.site)
            last = min(self.site_count, -(-(x1 - self.x0) // self.site))
            for index in rows:
                self.allowed[index, first:last] = False
        self.free = (self.state == 1) & self.allowed

    def spans(self, box):
        """Row index and site range of each row that the box touches."""
        for row, y in enumerate(self.row_ys):
            if y < box[3] and y + self.row_height > box[1]:
                yield row, max(0, (box[0] - self.x0) // self.site), \
                    min(self.site_count, -(-(box[2] - self.x0) // self.site))

    def take_off(self, box):
        """Sites that touch the box are no longer free."""
        for row, first, last in self.spans(box):
            self.free[row, first:last] = False

    def site_x(self, index):
        return self.x0 + index * self.site

    def forbidden_hit(self, box):
        for name, (x0, y0, x1, y1) in self.forbidden:
            if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                return name
        return None

    def samples(self, step):
        """Points of the rows, every step along each row's middle, in nm."""
        xs = []
        ys = []
        for x, y, _, count, site in self.rows:
            points = numpy.arange(x + step / 2.0, x + count * site, step)
            xs.append(points)
            ys.append(numpy.full(points.shape, y + self.row_height / 2.0))
        return numpy.concatenate(xs), numpy.concatenate(ys)


def components_of(text):
    """Every component, as eco_def reads it, from DEF text."""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    found = {}
    for entry in section.group(1).split(";"):
        match = eco_def.COMPONENT.match(entry.strip("\n"))
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        found[name] = (master, status, int(x) if x else None, int(y) if y else None, orient)
    return found


def farthest(samples, centres):
    """Distance from each sample to its nearest centre, in nm."""
    xs, ys = samples
    if not centres:
        return numpy.full(xs.shape, numpy.inf)
    best = numpy.full(xs.shape, numpy.inf)
    for cx, cy in centres:
        numpy.minimum(best, numpy.hypot(xs - cx, ys - cy), out=best)
    return best


# ---------------------------------------------------------------- held metal

class Metal:
    """Met1 and met2 of every net, binned, for clearance queries."""

    BIN = 5000

    def __init__(self):
        self.bins = {"met1": {}, "met2": {}}

    def add(self, layer, box):
        bins = self.bins[layer]
        for bx in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for by in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                bins.setdefault((bx, by), []).append(box)

    def near(self, layer, box):
        found = set()
        bins = self.bins[layer]
        for bx in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for by in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                for other in bins.get((bx, by), ()):
                    if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]:
                        found.add(other)
        return found


def add_via(metal, pads, name, x, y):
    if name not in pads:
        fail("unknown via " + name)
    for layer, rects in pads[name].items():
        for x0, y0, x1, y1 in rects:
            metal.add(layer, (x + x0, y + y0, x + x1, y + y1))


def held_metal(text, tech_lef, pads):
    widths, via_layers = eco_spots.tech_layers(tech_lef)
    via_layers.update(eco_spots.def_vias(text, widths))
    metal = Metal()
    blocks, _, _ = eco_spots.net_blocks(text)
    for name, block in blocks:
        routing = eco_spots.split_block(block)[1]
        if not routing:
            continue
        shapes, _ = eco_spots.routing_shapes(routing, widths, via_layers)
        for shape in shapes:
            if shape[0] == "rect":
                if shape[1] in ("met1", "met2"):
                    metal.add(shape[1], shape[2:])
            else:
                add_via(metal, pads, shape[2], shape[3], shape[4])

    # Supply nets: the rails are part of every cell, but the straps' via
    # stacks and their met2 patches stand on the rails
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    statement = re.compile(r"(?:\+ ROUTED|NEW) (met1|met2|met3|met4|met5) (\d+) \+ SHAPE (\S+) "
                           r"\( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \)| (\S+))")
    for match in statement.finditer(special.group(1) if special else ""):
        layer, width, shape, x, y = match.group(1), int(match.group(2)), match.group(3), int(match.group(4)), \
            int(match.group(5))
        if match.group(8):
            add_via(metal, pads, match.group(8), x, y)
        elif layer in ("met1", "met2") and shape != "FOLLOWPIN":
            x1 = x if match.group(6) == "*" else int(match.group(6))
            y1 = y if match.group(7) == "*" else int(match.group(7))
            half = width // 2
            metal.add(layer, (min(x, x1) - half, min(y, y1) - half, max(x, x1) + half, max(y, y1) + half))
    return metal


def net_boxes(text, tech_lef, names):
    """Bounding boxes of each piece of wiring of the named nets (names as the
    timer prints them, without the DEF's escapes)."""
    widths, via_layers = eco_spots.tech_layers(tech_lef)
    via_layers.update(eco_spots.def_vias(text, widths))
    boxes = []
    found = set()
    for name, block in eco_spots.net_blocks(text)[0]:
        plain = name.replace("\\", "")
        if plain not in names:
            continue
        found.add(plain)
        routing = eco_spots.split_block(block)[1]
        shapes, _ = eco_spots.routing_shapes(routing, widths, via_layers) if routing else ([], [])
        for shape in shapes:
            boxes.append(shape[2:] if shape[0] == "rect" else (shape[3], shape[4], shape[3], shape[4]))
    missing = names - found
    if missing:
        fail("nets to keep clear of not in the DEF: " + " ".join(sorted(missing)[:5]))
    return boxes


# ---------------------------------------------------------------- one cell

def place_shape(rect, x, y, height, orient):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    fail("rows of orientation %s" % orient)


def on_tracks(low, high, track):
    offset, pitch = track
    first = offset + -(-(low - offset) // pitch) * pitch
    return range(first, high + 1, pitch)


def overlaps(box, others, spacing):
    x0, y0, x1, y1 = box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing
    return any(o[0] < x1 and o[2] > x0 and o[1] < y1 and o[3] > y0 for o in others)


class Fit:
    """Whether a master at a place keeps clear of the held metal and can
    reach each pin that the tie net joins.

    A pin is reached where an mcon with its met1 pad fits on the pin, clear
    of the cell's other met1 and of every held wire, and a via up to met2
    fits on that pad or along a met1 stub of up to via_reach from it.
    Candidate mcons lie on a 40 nm grid over the pin and on its tracks. The
    router finds a few pins walled in all the same, which the passes of the
    stage take care of."""

    STEP = 40

    def __init__(self, metal, via_reach, track_x, track_y):
        self.metal = metal
        # Offset and pitch of the met2 and met1 tracks from a cell's origin
        self.track_x = track_x
        self.track_y = track_y
        # Via places along the stub, every half met2 pitch, nearest first;
        # none where no via is asked for
        steps = int(via_reach // 230) if via_reach >= 0 else -1
        self.shifts = [0] + [sign * 230 * step for step in range(1, steps + 1) for sign in (1, -1)] \
            if steps >= 0 else None
        self.cache = {}
        self.shapes = {}

    def own(self, master, orient):
        """Met1 of the cell in the row's orientation, and the mcon candidates of each pin."""
        key = (master.name, orient)
        if key in self.shapes:
            return self.shapes[key]
        met1 = []
        for name, pin in master.pins.items():
            for rect in pin["shapes"].get("met1", []):
                met1.append((name, place_shape(rect, 0, 0, master.height, orient)))
        for rect in master.obstructions.get("met1", []):
            met1.append((None, place_shape(rect, 0, 0, master.height, orient)))
        candidates = {}
        for name, pin in master.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            others = [box for owner, box in met1 if owner != name]
            points = set()
            for rect in pin["shapes"].get("li1", []) + pin["shapes"].get("met1", []):
                box = place_shape(rect, 0, 0, master.height, orient)
                low_x, low_y, high_x, high_y = box[0] + MCON_HALF, box[1] + MCON_HALF, box[2] - MCON_HALF, \
                    box[3] - MCON_HALF
                xs = set(range(low_x, high_x + 1, self.STEP)) | set(on_tracks(low_x, high_x, self.track_x))
                ys = set(range(low_y, high_y + 1, self.STEP)) | set(on_tracks(low_y, high_y, self.track_y))
                points.update((x, y) for x in xs for y in ys)
            good = []
            for x, y in sorted(points, key=lambda point: (point[1], point[0])):
                pad = (x - L1M1_PAD[0], y - L1M1_PAD[1], x + L1M1_PAD[0], y + L1M1_PAD[1])
                if not overlaps(pad, others, MET1_SPACING):
                    good.append((x, y))
            candidates[name] = good
        signal = [box for owner, box in met1 if owner is None or master.pins[owner]["use"] not in ("POWER", "GROUND")]
        self.shapes[key] = (met1, signal, candidates)
        return self.shapes[key]

    def fits(self, master, x, y, orient, pins):
        key = (master.name, x, y)
        if key in self.cache:
            return self.cache[key]
        met1, signal, candidates = self.own(master, orient)
        margin = 1000 + (max(abs(shift) for shift in self.shifts) if self.shifts else 0)
        area = (x - margin, y - margin, x + master.width + margin, y + master.height + margin)
        held1 = [(b[0] - x, b[1] - y, b[2] - x, b[3] - y) for b in self.metal.near("met1", area)]
        held2 = [(b[0] - x, b[1] - y, b[2] - x, b[3] - y) for b in self.metal.near("met2", area)]
        ok = not any(overlaps(box, held1, MET1_SPACING) for box in signal)
        for pin in (pins if ok else ()):
            others = [box for owner, box in met1 if owner != pin]
            if not any(self.reached(px, py, held1, held2, others, self.shifts) for px, py in candidates[pin]):
                ok = False
        self.cache[key] = ok
        return ok

    @staticmethod
    def reached(px, py, held1, held2, others, shifts):
        pad = (px - L1M1_PAD[0], py - L1M1_PAD[1], px + L1M1_PAD[0], py + L1M1_PAD[1])
        if overlaps(pad, held1, MET1_SPACING):
            return False
        if shifts is None:
            return True
        for shift in shifts:
            qx = px + shift
            stub = (min(px, qx) - M1M2_PAD1[0], py - M1M2_PAD1[1], max(px, qx) + M1M2_PAD1[0], py + M1M2_PAD1[1])
            if overlaps(stub, held1, MET1_SPACING) or (shift and overlaps(stub, others, MET1_SPACING)):
                continue
            up = (qx - M1M2_PAD2[0], py - M1M2_PAD2[1], qx + M1M2_PAD2[0], py + M1M2_PAD2[1])
            if not overlaps(up, held2, MET2_SPACING):
                return True
        return False


# ---------------------------------------------------------------- islands

class Planner:
    """Islands packed one at a time into the free sites that are left."""

    def __init__(self, layout, masters, fit, radius):
        self.layout = layout
        self.masters = masters
        self.fit = fit
        self.radius = radius
        self.used = numpy.zeros(layout.free.shape, bool)
        self.islands = []
        self.flops = None

    def cells_of(self, mix):
        cells = [("tie", PREFIX + TIE_MASTER)]
        for kind, master, count in MIXES[mix]:
            for number in range(count):
                cells.append(("%s_%d" % (kind, number), PREFIX + master))
        # The tie cell first, at the centre, then the widest
        return cells[:1] + sorted(cells[1:], key=lambda cell: (-self.masters[cell[1]].width, cell[0]))

    def ban(self, box):
        """Sites that touch the box take no spare."""
        for row, first, last in self.layout.spans(box):
            self.used[row, first:last] = True

    def flop_places(self):
        """Centres of the places where the island flop fits, the scarcest cell of a mix."""
        layout = self.layout
        master = self.masters[PREFIX + BASIC[0][1]]
        width = master.width // layout.site
        xs = []
        ys = []
        for row, y in enumerate(layout.row_ys):
            free = layout.free[row]
            runs = numpy.convolve(free.astype(numpy.int32), numpy.ones(width, numpy.int32), "valid")
            for start in numpy.nonzero(runs == width)[0]:
                x = layout.site_x(int(start))
                if self.fit.fits(master, x, y, layout.orient[y], master.inputs()):
                    xs.append(x + master.width / 2.0)
                    ys.append(y + layout.row_height / 2.0)
        self.flops = (numpy.array(xs), numpy.array(ys))
        return len(xs)

    def pack(self, cx, cy, mix):
        """Places for the mix round (cx, cy), or None."""
        layout = self.layout
        taken = self.used.copy()
        placed = []
        for kind, master_name in self.cells_of(mix):
            master = self.masters[master_name]
            width = master.width // layout.site
            # The tie cell keeps a free site on each side (npc.2 beside some
            # cells), and its output is the pin that the tie net starts from
            tie = master_name.endswith(TIE_MASTER)
            pad = 1 if tie else 0
            pins = ["LO"] if tie else master.inputs()
            best = None
            for row, y in enumerate(layout.row_ys):
                dy = y + layout.row_height / 2.0 - cy
                if abs(dy) > self.radius:
                    continue
                reach = math.sqrt(self.radius ** 2 - dy ** 2)
                first = max(pad, int((cx - reach - master.width / 2.0 - layout.x0) // layout.site))
                last = min(layout.site_count - width - pad,
                           int((cx + reach - master.width / 2.0 - layout.x0) // layout.site) + 1)
                if last < first:
                    continue
                row_free = (layout.free[row] & ~taken[row]).astype(numpy.int32)
                window = numpy.convolve(row_free[first - pad:last + width + pad],
                                        numpy.ones(width + 2 * pad, numpy.int32), "valid")
                for offset in numpy.nonzero(window == width + 2 * pad)[0]:
                    start = first + int(offset)
                    x = layout.site_x(start)
                    distance = math.hypot(x + master.width / 2.0 - cx, dy)
                    if distance > self.radius or (best is not None and distance >= best[0]):
                        continue
                    if not self.fit.fits(master, x, y, layout.orient[y], pins):
                        continue
                    best = (distance, row, start, x, y)
            if best is None:
                return None
            _, row, start, x, y = best
            taken[row, start - pad:start + width + pad] = True
            placed.append((kind, master_name, x, y, layout.orient[y], row, start - pad, start + width + pad))
        return placed

    def take(self, island):
        for _, _, _, _, _, row, first, last in island["cells"]:
            self.used[row, first:last] = True
        self.islands.append(island)

    def drop(self, island):
        for _, _, _, _, _, row, first, last in island["cells"]:
            self.used[row, first:last] = False
        self.islands.remove(island)

    def place(self, tx, ty, mix, label=None, group=None, apart=0.0, attempts=400):
        """The island nearest (tx, ty) that packs, or None. A double island
        stands at least apart from the other double islands of its group."""
        layout = self.layout
        others = [(island["x"], island["y"]) for island in self.islands
                  if group and island["group"] == group and not (label and island["label"] == label)]
        need = sum(count for kind, _, count in MIXES[mix] if kind == BASIC[0][0])
        rows, sites = numpy.nonzero(layout.free & ~self.used)
        keep = sites % 5 == 0
        rows, sites = rows[keep], sites[keep]
        xs = layout.x0 + (sites + 0.5) * layout.site
        ys = numpy.array(layout.row_ys)[rows] + layout.row_height / 2.0
        order = numpy.argsort(numpy.hypot(xs - tx, ys - ty), kind="stable")
        fx, fy = self.flops
        tried = 0
        for index in order:
            cx, cy = float(xs[index]), float(ys[index])
            if any(math.hypot(cx - x, cy - y) < apart for x, y in others):
                continue
            # Only where enough flop places lie within reach
            near = (numpy.abs(fx - cx) <= self.radius) & (numpy.abs(fy - cy) <= self.radius)
            if numpy.count_nonzero(numpy.hypot(fx[near] - cx, fy[near] - cy) <= self.radius) < need:
                continue
            placed = self.pack(cx, cy, mix)
            tried += 1
            if placed is not None:
                island = {"label": label, "mix": mix, "x": cx, "y": cy, "cells": placed, "target": (tx, ty),
                          "group": group}
                self.take(island)
                return island
            if tried >= attempts:
                break
        return None


def group_cells(components, patterns, spread):
    """Places of a group's cells, without those more than spread from the group's median."""
    places = [(x, y) for name, (master, _, x, y, _) in components.items()
              if eco_def.is_standard_cell(master) and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not places:
        fail("no cell matches %s" % " ".join(patterns))
    mx = float(numpy.median([p[0] for p in places]))
    my = float(numpy.median([p[1] for p in places]))
    return [p for p in places if math.hypot(p[0] - mx, p[1] - my) <= spread]


def read_plan(folder):
    """Islands of an earlier pass, with their cells, and the banned boxes."""
    islands = {}
    for line in open(os.path.join(folder, "islands.txt")):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        islands[words[0]] = {"label": words[0], "mix": words[1], "x": float(words[2]) * 1000,
                             "y": float(words[3]) * 1000, "target": (float(words[4]) * 1000, float(words[5]) * 1000),
                             "group": None if words[8] == "-" else words[8], "cells": []}
    for line in open(os.path.join(folder, "spare_cells.txt")):
        name, master, x, y, orient, label = line.split()
        islands[label]["cells"].append((name[len("spare_%s_" % label):], master, int(x), int(y), orient))
    banned = []
    path = os.path.join(folder, "banned.txt")
    if os.path.exists(path):
        banned = [tuple(int(value) for value in line.split()) for line in open(path) if line.strip()]
    return islands, banned


def restore(planner, island):
    """An earlier island's cells as they were, with their sites."""
    layout = planner.layout
    cells = []
    for kind, master, x, y, orient in island["cells"]:
        row = layout.row_index[y]
        start = (x - layout.x0) // layout.site
        pad = 1 if master.endswith(TIE_MASTER) else 0
        width = planner.masters[master].width // layout.site
        if not (layout.free[row, start - pad:start + width + pad] & ~planner.used[row, start - pad:start + width + pad]).all():
            fail("island %s no longer fits its sites" % island["label"])
        cells.append((kind, master, x, y, orient, row, start - pad, start + width + pad))
    island = dict(island, cells=cells)
    planner.take(island)
    return island


def plan(args):
    text = open(args.def_file).read()
    masters = read_masters(args.lefs)
    wanted = [PREFIX + master for _, master, _ in BASIC] + [PREFIX + TIE_MASTER]
    for name in wanted:
        if name not in masters:
            fail("no LEF for %s" % name)
    pads = via_pads(args.lefs[0], text)
    layout = Layout(text, masters, round(args.halo * 1000))
    components = components_of(text)
    layout.read_cells(components)
    if any(name.startswith("spare_") for name in components):
        fail("the layout already has spares")
    print("spare_islands: %d rows, %d sites, %d free outside the forbidden areas"
          % (len(layout.rows), int(layout.exists.sum()), int(layout.free.sum())))

    # Tracks as seen from a cell's origin, which is on the site grid of a row
    tracks = {}
    for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (met1|met2) ;", text, re.M):
        tracks[(match.group(4), match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if ("met2", "X") not in tracks or ("met1", "Y") not in tracks:
        fail("no met1 or met2 tracks")
    offset, pitch = tracks[("met2", "X")]
    track_x = ((offset - layout.x0) % pitch, pitch)
    offset, pitch = tracks[("met1", "Y")]
    if (layout.row_height % pitch) or any((y - layout.y0) % layout.row_height for y in layout.row_ys):
        fail("rows off the met1 track pitch")
    track_y = ((offset - layout.y0) % pitch, pitch)

    fit = Fit(held_metal(text, args.lefs[0], pads), args.via_reach * 1000, track_x, track_y)
    planner = Planner(layout, masters, fit, args.radius * 1000)

    # No spare under the wiring of a net with little room, nor within the margin of it
    avoided = []
    if args.avoid:
        names = {line.strip() for line in open(args.avoid) if line.strip()}
        margin = round(args.avoid_margin * 1000)
        avoided = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                   for x0, y0, x1, y1 in net_boxes(text, args.lefs[0], names)]
        print("spare_islands: %d nets with little room keep %d pieces of wiring clear of spares"
              % (len(names), len(avoided)))
        for box in avoided:
            layout.take_off(box)
    print("spare_islands: %d places where a spare flop fits" % planner.flop_places())
    samples = layout.samples(args.sample * 1000)
    reach = args.reach * 1000

    if args.keep:
        # A later pass: islands whose tie net routed keep their cells, and
        # the others move off their sites, which stay banned
        earlier, banned = read_plan(args.keep)
        failed = set(line.strip() for line in open(os.path.join(args.keep, "failed.txt")) if line.strip())
        if failed - set(earlier):
            fail("failed islands not in the plan: " + " ".join(sorted(failed - set(earlier))))
        # The router's trouble lies in the wiring round a failed island, so
        # the island moves at least its radius away from where its cells were
        margin = round(args.radius * 1000)
        for label in sorted(failed):
            boxes = [(x, y, x + masters[master].width, y + masters[master].height)
                     for kind, master, x, y, _ in earlier[label]["cells"]]
            banned.append((min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                           max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin))
        for label, island in earlier.items():
            if label not in failed:
                restore(planner, island)
        for box in banned:
            planner.ban(box)
        for label in sorted(failed, key=lambda label: int(label[1:])):
            island = earlier[label]
            placed = planner.place(island["target"][0], island["target"][1], island["mix"], label, island["group"],
                                   args.double_apart * 1000)
            if placed is None:
                fail("island %s finds no other place" % label)
            print("spare_islands: island %s moved from (%.1f, %.1f) to (%.1f, %.1f)"
                  % (label, island["x"] / 1000, island["y"] / 1000, placed["x"] / 1000, placed["y"] / 1000))
    else:
        banned = []
        # Double islands beside each named group, spread along it
        for group in args.double:
            name, _, patterns = group.partition(":")
            places = group_cells(components, patterns.split(","), args.group_spread * 1000)
            xs = sorted(p[0] for p in places)
            cy = float(numpy.median([p[1] for p in places]))
            for share in (0.2, 0.8):
                tx = xs[int(share * (len(xs) - 1))]
                island = planner.place(tx, cy, "double", group=name, apart=args.double_apart * 1000)
                if island is None:
                    fail("no double island packs near (%.1f, %.1f) for %s" % (tx / 1000, cy / 1000, name))
                near = min(math.hypot(island["x"] - p[0], island["y"] - p[1]) for p in places)
                print("spare_islands: double island at (%.1f, %.1f) for %s, %.1f um from its nearest cell"
                      % (island["x"] / 1000, island["y"] / 1000, name, near / 1000))

        # The grid, each point at the nearest place where an island packs; a
        # point whose island would stand within half a pitch of another is left
        pitch = args.pitch * 1000
        x1 = max(row[0] + row[3] * row[4] for row in layout.rows)
        y1 = layout.row_ys[-1] + layout.row_height
        skipped = 0
        points = 0
        for ty in numpy.arange(layout.y0 + pitch / 2.0, y1, pitch):
            for tx in numpy.arange(layout.x0 + pitch / 2.0, x1, pitch):
                points += 1
                island = planner.place(float(tx), float(ty), "basic")
                if island is None:
                    print("spare_islands: no island packs near the grid point (%.1f, %.1f)" % (tx / 1000, ty / 1000))
                    skipped += 1
                    continue
                if any(math.hypot(other["x"] - island["x"], other["y"] - island["y"]) < pitch / 2.0
                       for other in planner.islands[:-1]):
                    planner.drop(island)
                    skipped += 1
        print("spare_islands: %d grid points, %d left out beside an island or with no room" % (points, skipped))

    # Further islands where the rows are still too far from one. Where the
    # nearest island that packs is no nearer to a point than the islands
    # already there, the point and its surroundings are left as they are.
    settled = numpy.zeros(samples[0].shape, bool)
    while True:
        distance = farthest(samples, [(island["x"], island["y"]) for island in planner.islands])
        distance[settled] = 0
        worst = int(numpy.argmax(distance))
        if distance[worst] <= reach:
            break
        tx, ty = float(samples[0][worst]), float(samples[1][worst])
        island = planner.place(tx, ty, "basic")
        gain = -1 if island is None else distance[worst] - math.hypot(island["x"] - tx, island["y"] - ty)
        if gain < args.sample * 5000:
            if island is not None:
                planner.drop(island)
            settled |= numpy.hypot(samples[0] - tx, samples[1] - ty) < args.sample * 10000
            continue
        print("spare_islands: added island at (%.1f, %.1f) for the point (%.1f, %.1f), %.1f um from the nearest"
              % (island["x"] / 1000, island["y"] / 1000, tx / 1000, ty / 1000, distance[worst] / 1000))
    distance = farthest(samples, [(island["x"], island["y"]) for island in planner.islands])
    if settled.any():
        print("spare_islands: %d sampled points stay over %.0f um, the farthest %.1f um from an island"
              % (int(numpy.count_nonzero(distance > reach)), args.reach, float(distance.max()) / 1000))
    spacing = float(farthest(samples, [(island["x"], island["y"]) for island in planner.islands]).max())

    # Islands of the first pass are numbered from the south-west, row by row
    # of the grid; later passes keep the numbers and count on
    numbers = [int(island["label"][1:]) for island in planner.islands if island["label"]]
    fresh = sorted((island for island in planner.islands if not island["label"]),
                   key=lambda island: (round(island["y"] / (args.pitch * 1000)), island["x"]))
    for number, island in enumerate(fresh, max(numbers, default=0) + 1):
        island["label"] = "i%d" % number
    write_plan(args.out, layout, planner, components, masters, spacing, banned)


def write_plan(out, layout, planner, components, masters, spacing, banned):
    os.makedirs(out, exist_ok=True)
    islands = sorted(planner.islands, key=lambda island: int(island["label"][1:]))
    cell_area = sum(masters[master].width * masters[master].height
                    for master, _, _, _, _ in components.values() if eco_def.is_standard_cell(master)) / 1e6
    fills = {}
    for name, (master, _, x, y, _) in components.items():
        if eco_def.FILLER.search(master):
            fills.setdefault(y, []).append((x, x + masters[master].width, name))
    spare_area = 0.0
    cells = []
    removed = set()
    island_lines = []
    ties = []
    for island in islands:
        label = island["label"]
        area = 0.0
        for kind, master, x, y, orient, _, _, _ in island["cells"]:
            cells.append("spare_%s_%s %s %d %d %s %s\n" % (label, kind, master, x, y, orient, label))
            width = masters[master].width
            area += width * masters[master].height / 1e6
            for fx0, fx1, fill in fills.get(y, ()):
                if fx0 < x + width and fx1 > x:
                    removed.add(fill)
        spare_area += area
        ties.append("spare_%s_tie_lo spare_%s_tie %s\n" % (label, label, label))
        island_lines.append("%-5s %-6s %9.3f %9.3f %9.3f %9.3f %3d %7.2f %s\n"
                            % (label, island["mix"], island["x"] / 1000, island["y"] / 1000,
                               island["target"][0] / 1000, island["target"][1] / 1000, len(island["cells"]), area,
                               island["group"] or "-"))
    share = 100.0 * spare_area / cell_area
    counts = {mix: sum(1 for island in islands if island["mix"] == mix) for mix in MIXES}
    header = ("# island mix x_um y_um target_x_um target_y_um cells area_um2 group\n"
              "# %d islands (%s), %d spares, %.2f um2 of spares on %.2f um2 of standard cells (%.2f%%)\n"
              "# farthest sampled point of the rows from an island: %.1f um\n"
              % (len(islands), ", ".join("%d %s" % (counts[mix], mix) for mix in MIXES), len(cells), spare_area,
                 cell_area, share, spacing / 1000))
    open(os.path.join(out, "islands.txt"), "w").write(header + "".join(island_lines))
    open(os.path.join(out, "spare_cells.txt"), "w").write("".join(cells))
    open(os.path.join(out, "spare_fill.txt"), "w").write("".join(name + "\n" for name in sorted(removed)))
    open(os.path.join(out, "spare_ties.txt"), "w").write("".join(ties))
    open(os.path.join(out, "banned.txt"), "w").write("".join("%d %d %d %d\n" % box for box in banned))
    sys.stdout.write(header)


def main(argv):
    parser = argparse.ArgumentParser(prog="spare_islands.py", description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("def_file")
    command.add_argument("lefs", nargs="+", help="technology LEF first, then the cells' and the SRAMs'")
    command.add_argument("--out", required=True)
    command.add_argument("--keep", help="folder of an earlier pass, with its failed.txt")
    command.add_argument("--halo", type=float, default=1.0, help="SRAM halo, um")
    command.add_argument("--pitch", type=float, default=200.0, help="grid pitch, um")
    command.add_argument("--reach", type=float, default=150.0, help="farthest point of the rows from an island, um")
    command.add_argument("--radius", type=float, default=20.0, help="cell centres from the island's centre, um")
    command.add_argument("--via-reach", type=float, default=2.3,
                         help="a met2 via must fit this far along met1 from each pin, um; negative: no via asked")
    command.add_argument("--sample", type=float, default=5.0, help="sample step along the rows, um")
    command.add_argument("--double", action="append", default=[],
                         help="NAME:PATTERN,PATTERN... a group whose cells get two double islands")
    command.add_argument("--avoid", help="nets whose wiring no spare may lie under, one a line")
    command.add_argument("--avoid-margin", type=float, default=2.0, help="room kept round their wiring, um")
    command.add_argument("--double-apart", type=float, default=100.0,
                         help="least distance between the double islands of one group, um")
    command.add_argument("--group-spread", type=float, default=300.0,
                         help="cells of a group further than this from its median place are left out, um")
    args = parser.parse_args(argv[1:])
    plan(args)


if __name__ == "__main__":
    main(sys.argv)
