#!/usr/bin/env python3
"""Spare cells of a layout against the production layout it was made from.

  spare_check.py PRODUCTION.def FINAL.def TECH.lef CELLS.lef SRAM.lef ... --islands ISLANDS.txt
      [--netlist FINAL.v] [--used USED.txt] [--changed-nets NETS.txt] [options]

Every line starts with "ok" or "MISS"; any MISS makes the exit status 1, and
so does anything that can't be read. A later metal change names the spares
that it takes into use (--used, one instance a line) and the nets that it
rewires (--changed-nets): those spares may then have other connections, and
those nets other pins and wiring, while everything else is held as here.
"""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402
import eco_spots  # noqa: E402
import spare_islands  # noqa: E402

SPARE = re.compile(r"^spare_(i\d+)_(.+)$")


class Report:
    def __init__(self):
        self.misses = 0

    def line(self, ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.misses += 1


def read_names(path):
    if not path:
        return []
    return [line.split("#", 1)[0].strip() for line in open(path) if line.split("#", 1)[0].strip()]


def read_islands(path):
    islands = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 9 or words[1] not in spare_islands.MIXES:
            sys.exit("spare_check: can't read the island line '%s'" % line.strip())
        islands[words[0]] = {"mix": words[1], "x": float(words[2]) * 1000, "y": float(words[3]) * 1000,
                             "group": None if words[8] == "-" else words[8]}
    if not islands:
        sys.exit("spare_check: no islands in " + path)
    return islands


def net_connections(blocks):
    """Each net's pins, and each pin's net."""
    pins = {}
    net_of = {}
    for name, block in blocks:
        head = eco_spots.split_block(block)[0]
        found = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        pins[name] = found
        for pin in found:
            net_of[pin] = name
    return pins, net_of


def wiring(blocks, widths, via_layers, skip):
    """Each net's routed shapes as a sorted tuple, for comparison."""
    shapes = {}
    for name, block in blocks:
        if name in skip:
            continue
        routing = eco_spots.split_block(block)[1]
        drawn, _ = eco_spots.routing_shapes(routing, widths, via_layers) if routing else ([], [])
        shapes[name] = tuple(sorted(drawn))
    return shapes


def netlist_instances(path):
    """Instances of a structural Verilog netlist: name -> (cell, {pin: net or ''})."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    if not found:
        sys.exit("spare_check: no instances read from " + path)
    return found


def main(argv):
    parser = argparse.ArgumentParser(prog="spare_check.py", description=__doc__.split("\n")[0])
    parser.add_argument("production")
    parser.add_argument("final")
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cells' and the SRAMs'")
    parser.add_argument("--islands", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--production-netlist")
    parser.add_argument("--used", help="spares taken into use, one instance a line")
    parser.add_argument("--changed-nets", help="nets that a metal change rewires, one a line")
    parser.add_argument("--halo", type=float, default=1.0, help="SRAM halo, um")
    parser.add_argument("--reach", type=float, default=150.0, help="farthest point of the rows from an island, um")
    parser.add_argument("--radius", type=float, default=20.0, help="cell centres from the island's centre, um")
    parser.add_argument("--sample", type=float, default=5.0, help="sample step along the rows, um")
    parser.add_argument("--double", action="append", default=[],
                        help="NAME:PATTERN,PATTERN... a group that needs two double islands within --near")
    parser.add_argument("--near", type=float, default=60.0, help="double islands from their group's cells, um")
    parser.add_argument("--double-apart", type=float, default=100.0,
                        help="least distance between the double islands of one group, um")
    parser.add_argument("--group-spread", type=float, default=300.0,
                        help="cells of a group further than this from its median place are left out, um")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0),
                        help="least and most spare area, percent of the standard-cell area")
    args = parser.parse_args(argv[1:])
    report = Report()

    masters = spare_islands.read_masters(args.lefs)
    islands = read_islands(args.islands)
    used = set(read_names(args.used))
    changed = set(read_names(args.changed_nets))
    production_text = open(args.production).read()
    final_text = open(args.final).read()
    production = spare_islands.components_of(production_text)
    final = spare_islands.components_of(final_text)
    for name in used:
        if name not in final or not name.startswith("spare_"):
            report.line(False, "used spare %s is no spare of the layout" % name)

    # Spares by island and kind
    spares = {name: state for name, state in final.items() if name.startswith("spare_")}
    if not spares:
        report.line(False, "no spares in %s" % args.final)
    kinds = {}
    expected = {}
    for label, island in islands.items():
        cells = {"tie": spare_islands.PREFIX + spare_islands.TIE_MASTER}
        for kind, master, count in spare_islands.MIXES[island["mix"]]:
            for number in range(count):
                cells["%s_%d" % (kind, number)] = spare_islands.PREFIX + master
        for rest, master in cells.items():
            expected["spare_%s_%s" % (label, rest)] = (label, master)
    found_by = collections.defaultdict(collections.Counter)
    total = collections.Counter()
    wrong = []
    for name, (master, status, x, y, orient) in spares.items():
        match = SPARE.match(name)
        if not match or name not in expected or expected[name][1] != master:
            wrong.append("%s (%s)" % (name, master))
            continue
        kind = re.sub(r"_\d+$", "", match.group(2))
        kinds[name] = kind
        found_by[match.group(1)][kind] += 1
        total[kind] += 1
    missing = sorted(set(expected) - set(spares))
    report.line(not wrong, "every spare is a planned cell of its island (%d unplanned%s)"
                % (len(wrong), ": " + " ".join(wrong[:5]) if wrong else ""))
    report.line(not missing, "every planned spare is in the layout (%d missing%s)"
                % (len(missing), ": " + " ".join(missing[:5]) if missing else ""))
    mixes = collections.Counter(island["mix"] for island in islands.values())
    print("      %d islands (%s), %d spares" % (len(islands), ", ".join("%d %s" % (mixes[mix], mix)
                                                                        for mix in spare_islands.MIXES), len(spares)))
    print("      by kind: " + ", ".join("%s %d" % item for item in sorted(total.items())))
    short = []
    for label in sorted(islands, key=lambda label: int(label[1:])):
        want = collections.Counter()
        want["tie"] = 1
        for kind, _, count in spare_islands.MIXES[islands[label]["mix"]]:
            want[kind] += count
        if found_by[label] != want:
            short.append(label)
        print("      %-5s %-6s %s" % (label, islands[label]["mix"],
                                     " ".join("%s %d" % item for item in sorted(found_by[label].items()))))
    report.line(not short, "every island holds its full mix (%d short%s)"
                % (len(short), ": " + " ".join(short) if short else ""))

    # Placement: site grid, row orientation, no overlap, forbidden areas, radius
    layout = spare_islands.Layout(final_text, masters, round(args.halo * 1000))
    layout.read_cells(final)
    rows = {}
    for x, y, orient, count, site in layout.rows:
        rows.setdefault(y, []).append((x, x + count * site, orient))
    occupied = collections.defaultdict(list)
    for name, (master, _, x, y, _) in final.items():
        if eco_def.MACRO.search(master):
            continue
        occupied[y].append((x, x + masters[master].width, name))
    for y in occupied:
        occupied[y].sort()
    overlapping = set()
    for y, cells in occupied.items():
        reach, last = None, None
        for x0, x1, name in cells:
            if reach is not None and x0 < reach and (name.startswith("spare_") or last.startswith("spare_")):
                overlapping.update((name, last))
            if reach is None or x1 > reach:
                reach, last = x1, name
    off_grid = []
    forbidden = []
    far = []
    for name, (master, status, x, y, orient) in spares.items():
        width = masters[master].width
        row = [r for r in rows.get(y, ()) if r[0] <= x and x + width <= r[1]]
        if not row or (x - row[0][0]) % layout.site or orient != row[0][2] or status not in ("PLACED", "FIXED"):
            off_grid.append(name)
        hit = layout.forbidden_hit((x, y, x + width, y + masters[master].height))
        if hit:
            forbidden.append("%s in %s" % (name, hit))
        label = SPARE.match(name).group(1) if SPARE.match(name) else None
        if label in islands:
            distance = math.hypot(x + width / 2.0 - islands[label]["x"], y + layout.row_height / 2.0 - islands[label]["y"])
            if distance > args.radius * 1000 + 1:
                far.append("%s %.1f um" % (name, distance / 1000))
    report.line(not off_grid, "every spare on the site grid of a row, in its orientation (%d not%s)"
                % (len(off_grid), ": " + " ".join(sorted(off_grid)[:5]) if off_grid else ""))
    report.line(not overlapping, "no spare overlaps another cell (%d do%s)"
                % (len(overlapping), ": " + " ".join(sorted(overlapping)[:5]) if overlapping else ""))
    report.line(not forbidden, "no spare in the keep-out, an SRAM halo of %.1f um or a region (%d are%s)"
                % (args.halo, len(forbidden), ": " + "; ".join(sorted(forbidden)[:5]) if forbidden else ""))
    report.line(not far, "every spare within %.0f um of its island's centre (%d not%s)"
                % (args.radius, len(far), ": " + "; ".join(sorted(far)[:5]) if far else ""))

    # Ties and open outputs, from the DEF's nets
    blocks, _, _ = eco_spots.net_blocks(final_text)
    pins, net_of = net_connections(blocks)
    untied = []
    driven = []
    strangers = []
    for name, (master, _, _, _, _) in spares.items():
        if name in used or name not in kinds:
            continue
        label = SPARE.match(name).group(1)
        tie = "spare_%s_tie_lo" % label
        cell = masters[master]
        for pin in cell.inputs():
            if net_of.get((name, pin)) != tie:
                untied.append("%s/%s" % (name, pin))
        for pin in cell.outputs():
            net = net_of.get((name, pin))
            if net is not None and not (kinds[name] == "tie" and pin == "LO" and net == tie):
                driven.append("%s/%s on %s" % (name, pin, net))
    for label in islands:
        tie = "spare_%s_tie_lo" % label
        if tie not in pins:
            untied.append("no net " + tie)
            continue
        driver = ("spare_%s_tie" % label, "LO")
        others = [pin for pin in pins[tie] if pin != driver and not
                  (pin[0].startswith("spare_%s_" % label) and pin[0] in spares and
                   pin[1] in masters[spares[pin[0]][0]].inputs())]
        if driver not in pins[tie] or others:
            strangers.append("%s (%s)" % (tie, " ".join("%s/%s" % pin for pin in others[:3]) or "no driver"))
    report.line(not untied, "every input of every spare on its island's tie cell LO (%d not%s)"
                % (len(untied), ": " + " ".join(sorted(untied)[:6]) if untied else ""))
    report.line(not driven, "no spare output is connected, but each tie cell's LO to its tie net (%d are%s)"
                % (len(driven), ": " + "; ".join(sorted(driven)[:5]) if driven else ""))
    report.line(not strangers, "each tie net has its tie cell as the one driver and only its island's inputs "
                "(%d not%s)" % (len(strangers), ": " + "; ".join(strangers[:4]) if strangers else ""))
    flops = [name for name in spares if kinds.get(name) == spare_islands.BASIC[0][0] and name not in used]
    chained = [name for name in flops if (name, "Q") in net_of or
               net_of.get((name, "SCD")) != "spare_%s_tie_lo" % SPARE.match(name).group(1) or
               net_of.get((name, "SCE")) != "spare_%s_tie_lo" % SPARE.match(name).group(1)]
    report.line(not chained, "%d unused spare flops on no scan chain: SCD and SCE tied, Q open (%d not%s)"
                % (len(flops), len(chained), ": " + " ".join(sorted(chained)[:5]) if chained else ""))

    # The netlist holds the same spares with the same ties
    if args.netlist:
        instances = netlist_instances(args.netlist)
        listed = {name for name in instances if name.startswith("spare_")}
        differ = sorted(listed ^ set(spares))
        misfit = []
        for name in sorted(listed & set(spares)):
            cell, connections = instances[name]
            if cell != spares[name][0]:
                misfit.append("%s is %s" % (name, cell))
                continue
            if name in used:
                continue
            tie = "spare_%s_tie_lo" % SPARE.match(name).group(1)
            for pin in masters[cell].inputs():
                if connections.get(pin) != tie:
                    misfit.append("%s/%s on %s" % (name, pin, connections.get(pin) or "nothing"))
            for pin in masters[cell].outputs():
                if connections.get(pin) and not (pin == "LO" and connections[pin] == tie):
                    misfit.append("%s/%s drives %s" % (name, pin, connections[pin]))
        report.line(not differ and not misfit, "the netlist has the DEF's %d spares with the same ties and open "
                    "outputs (%d differ%s)" % (len(listed), len(differ) + len(misfit),
                                               ": " + "; ".join((differ + misfit)[:5]) if differ or misfit else ""))
        if args.production_netlist:
            before = netlist_instances(args.production_netlist)
            lost = sorted(set(before) - set(instances))
            gained = sorted(set(instances) - set(before) - listed)
            resized = sorted(name for name in set(before) & set(instances) if before[name][0] != instances[name][0])
            report.line(not lost and not gained and not resized,
                        "the netlist is the production netlist with the spares added (%d lost, %d gained, %d resized)"
                        % (len(lost), len(gained), len(resized)))

    # Production cells unchanged; fill gone only under spares, new fill only beside them
    moved = []
    for name, state in production.items():
        if eco_def.FILLER.search(state[0]):
            continue
        if final.get(name) != state:
            moved.append("%s %s" % (name, "removed" if name not in final else "changed"))
    spare_boxes = collections.defaultdict(list)
    for name, (master, _, x, y, _) in spares.items():
        margin = layout.site if master.endswith(spare_islands.TIE_MASTER) else 0
        spare_boxes[y].append((x - margin, x + masters[master].width + margin))
    lost_fill = [name for name, (master, _, x, y, _) in production.items()
                 if eco_def.FILLER.search(master) and final.get(name) != production[name]
                 and not any(x < b and x + masters[master].width > a for a, b in spare_boxes[y])]
    new_cells = [name for name in final if name not in production and not name.startswith("spare_")]
    stray_fill = [name for name in new_cells if not eco_def.FILLER.search(final[name][0]) or
                  not any(final[name][2] < b + 8 * layout.site and
                          final[name][2] + masters[final[name][0]].width > a - 8 * layout.site
                          for a, b in spare_boxes[final[name][3]])]
    report.line(not moved, "every production cell but fill keeps its name, master, place and orientation "
                "(%d not%s)" % (len(moved), ": " + "; ".join(sorted(moved)[:5]) if moved else ""))
    report.line(not lost_fill and not stray_fill, "fill removed only under spares and added only beside them "
                "(%d removed elsewhere, %d other new cells)" % (len(lost_fill), len(stray_fill)))

    # Wiring of every net but the tie nets
    widths, via_layers = eco_spots.tech_layers(args.lefs[0])
    via_layers.update(eco_spots.def_vias(production_text, widths))
    via_layers.update(eco_spots.def_vias(final_text, widths))
    production_blocks, _, _ = eco_spots.net_blocks(production_text)
    production_pins, _ = net_connections(production_blocks)
    ties = {"spare_%s_tie_lo" % label for label in islands}
    skip = ties | changed
    before = wiring(production_blocks, widths, via_layers, skip)
    after = wiring(blocks, widths, via_layers, skip)
    rewired = sorted(name for name in before if after.get(name) != before[name])
    repinned = sorted(name for name in production_pins
                      if name not in skip and pins.get(name) != production_pins[name])
    added = sorted(set(after) - set(before))
    report.line(not rewired and not repinned and not added,
                "every one of the %d nets but the tie nets keeps its pins and its wiring, shape for shape "
                "(%d rewired, %d with other pins, %d new%s)"
                % (len(before), len(rewired), len(repinned), len(added),
                   ": " + " ".join((rewired + repinned + added)[:5]) if rewired or repinned or added else ""))
    texts = dict(blocks)
    unrouted = sorted(tie for tie in ties if tie in texts and "+ ROUTED" not in texts[tie])
    report.line(not unrouted, "every tie net is routed (%d not%s)"
                % (len(unrouted), ": " + " ".join(unrouted[:5]) if unrouted else ""))
    grid_before = eco_def.special_wiring(args.production)
    grid_after = eco_def.special_wiring(args.final)
    report.line(grid_before == grid_after, "the supply nets keep every wire and via (%s)"
                % ", ".join("%s %d" % (net, len(shapes)) for net, shapes in sorted(grid_after.items())))

    # Area share
    cell_area = sum(masters[master].width * masters[master].height
                    for name, (master, _, _, _, _) in production.items() if eco_def.is_standard_cell(master)) / 1e6
    spare_area = sum(masters[master].width * masters[master].height for master, _, _, _, _ in spares.values()) / 1e6
    share = 100.0 * spare_area / cell_area
    report.line(args.share[0] <= share <= args.share[1], "spare area %.2f um2 is %.2f%% of the %.2f um2 of standard "
                "cells (fill, taps and SRAMs aside), within %.0f%% to %.0f%%"
                % (spare_area, share, cell_area, args.share[0], args.share[1]))

    # Spread: farthest point of the rows from an island present in the layout
    present = [(island["x"], island["y"]) for label, island in islands.items() if found_by[label]]
    samples = layout.samples(args.sample * 1000)
    distance = spare_islands.farthest(samples, present)
    worst = int(numpy.argmax(distance))
    over = int(numpy.count_nonzero(distance > args.reach * 1000))
    report.line(over == 0, "farthest sampled point of the rows from an island: %.1f um at (%.1f, %.1f), "
                "%d of %d points over %.0f um" % (distance[worst] / 1000, samples[0][worst] / 1000,
                                                  samples[1][worst] / 1000, over, len(distance), args.reach))

    # Double islands by their groups: at least two, each near the group's
    # cells, and apart from each other
    for group in args.double:
        name, _, patterns = group.partition(":")
        places = spare_islands.group_cells(final, patterns.split(","), args.group_spread * 1000)
        own = sorted(label for label, island in islands.items()
                     if island["mix"] == "double" and island["group"] == name and found_by[label])
        near = {label: min(math.hypot(islands[label]["x"] - x, islands[label]["y"] - y) for x, y in places)
                for label in own}
        gaps = [math.hypot(islands[a]["x"] - islands[b]["x"], islands[a]["y"] - islands[b]["y"])
                for a in own for b in own if a < b]
        report.line(len(own) >= 2 and all(value <= args.near * 1000 for value in near.values()),
                    "double islands of %s: %d, each within %.0f um of its cells (%s)"
                    % (name, len(own), args.near, ", ".join("%s %.1f um" % (label, near[label] / 1000)
                                                             for label in own)))
        report.line(bool(gaps) and min(gaps) >= args.double_apart * 1000,
                    "double islands of %s at least %.0f um apart (closest %.1f um)"
                    % (name, args.double_apart, min(gaps) / 1000 if gaps else 0.0))

    print("SPARE CHECK %s" % ("FAILED, %d misses" % report.misses if report.misses else "PASSED"))
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main(sys.argv)
