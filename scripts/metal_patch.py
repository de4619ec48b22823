"""Metal-only patch of the spare-cell revision, on DEF text.

  python3 scripts/metal_patch.py pick SPARE.def PATCH.txt PICKS.txt
  python3 scripts/metal_patch.py edit SPARE.def PATCH.txt PICKS.txt CELLS.lef EDIT.def WORK_DIR

PATCH.txt names each patch cell by its role, kind and anchor (an existing
instance, or a point x,y in um), and then the connections, one pin a line:

  cell ROLE KIND ANCHOR
  connect ROLE_OR_INSTANCE PIN NET

A net is an existing net, a new net named metal_*, "tie_hi" (the HI output
of the tie cell in the role's island), or @INSTANCE/PIN, the net on that pin
in the spare revision. pick takes for each role the unused spare of its kind
nearest to its anchor, in the order of the file, and writes "role instance
island distance_um". edit moves the pins, drops the wiring of every net that
gained or lost a pin, takes out the metal fill, and writes the nets to
route (touched.txt), the patched cells (cells.txt) and the pins of the
touched nets (pins.txt, as the held route expects them). Both fail on anything they can't read or match.
"""

import math
import re
import sys


def fail(message):
    sys.exit("metal_patch: " + message)


def read_patch(path):
    cells = []
    connections = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cell" and len(words) == 4:
            cells.append(tuple(words[1:]))
        elif words[0] == "connect" and len(words) == 4:
            connections.append(tuple(words[1:]))
        else:
            fail("%s:%d: can't read '%s'" % (path, number, line))
    return cells, connections


def lef_pins(lef_path, masters):
    """Pin centres of the named masters, in database units from the origin."""
    sizes = {}
    pins = {}
    macro = None
    pin = None
    for raw in open(lef_path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
            pin = None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "RECT" and (macro, pin) not in pins:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[(macro, pin)] = (round((x0 + x1) * 500), round((y0 + y1) * 500))
        elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    missing = set(masters) - set(sizes)
    if missing:
        fail("masters not in the LEF: " + " ".join(sorted(missing)))
    return sizes, pins


def pin_place(component, pin, sizes, pins):
    master, x, y, orientation = component
    width, height = sizes[master]
    if (master, pin) not in pins:
        fail("no pin %s on %s" % (pin, master))
    px, py = pins[(master, pin)]
    if orientation in ("FN", "S"):
        px = width - px
    if orientation in ("FS", "S"):
        py = height - py
    if orientation not in ("N", "FN", "FS", "S"):
        fail("orientation %s not handled" % orientation)
    return x + px, y + py


def read_components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return components


def net_blocks(text):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    blocks = []
    for block in re.split(r"\n(?=\s*- )", body.strip("\n")):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            fail("can't read a net: " + block[:80])
        blocks.append([name.group(1), block])
    return blocks, start, end


def connections_of(block):
    head = re.split(r"\+\s", block, 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def island(name):
    match = re.match(r"spare_(i\d+)_", name)
    if not match:
        fail("spare %s has no island in its name" % name)
    return match.group(1)


def spare_kind(master):
    return master.replace("sky130_fd_sc_hd__", "")


def pin_nets(blocks):
    found = {}
    for name, block in blocks:
        for instance, pin in connections_of(block):
            found[(instance, pin)] = name
    return found


def pick(def_path, patch_path, picks_path):
    text = open(def_path).read()
    cells, _ = read_patch(patch_path)
    components = read_components(text)
    blocks, _, _ = net_blocks(text)
    nets = pin_nets(blocks)
    # A spare is free while every one of its outputs is open
    used = set()
    for (instance, pin), net in nets.items():
        if instance.startswith("spare_") and pin in ("Q", "X", "Y") and not net.startswith("spare_"):
            used.add(instance)
    lines = []
    for role, kind, anchor in cells:
        point = re.match(r"^(\d+(?:\.\d+)?),(\d+(?:\.\d+)?)$", anchor)
        if point:
            ax, ay = float(point.group(1)) * 1000, float(point.group(2)) * 1000
        elif anchor in components:
            _, ax, ay, _ = components[anchor]
        else:
            fail("anchor %s not in the DEF" % anchor)
        best = None
        for name, (master, x, y, _) in components.items():
            if not name.startswith("spare_") or spare_kind(master) != kind or name in used:
                continue
            distance = math.hypot(x - ax, y - ay)
            if best is None or (distance, name) < best:
                best = (distance, name)
        if best is None:
            fail("no free spare %s for %s" % (kind, role))
        used.add(best[1])
        lines.append("%s %s %s %.1f\n" % (role, best[1], island(best[1]), best[0] / 1000))
    open(picks_path, "w").write("".join(lines))
    sys.stdout.write("".join(lines))


def edit(def_path, patch_path, picks_path, lef_path, out_path, work_dir):
    text = open(def_path).read()
    cells, connections = read_patch(patch_path)
    roles = {}
    for line in open(picks_path):
        words = line.split()
        if len(words) != 4:
            fail("can't read pick '%s'" % line.strip())
        roles[words[0]] = words[1]
    if set(roles) != {role for role, _, _ in cells}:
        fail("the picks do not match the patch's roles")
    components = read_components(text)
    blocks, start, end = net_blocks(text)
    nets = pin_nets(blocks)
    ties = {}
    for name, (master, _, _, _) in components.items():
        if name.startswith("spare_") and master.endswith("__conb_1"):
            ties[island(name)] = name

    # Every net named by @INSTANCE/PIN is read before anything moves
    moves = []
    for who, pin, net in connections:
        instance = roles.get(who, who)
        if instance not in components:
            fail("instance %s not in the DEF" % instance)
        if net.startswith("@"):
            source, _, source_pin = net[1:].rpartition("/")
            if (source, source_pin) not in nets:
                fail("no net on %s" % net)
            net = nets[(source, source_pin)]
        elif net == "tie_hi":
            if who not in roles:
                fail("tie_hi needs a patch cell, not %s" % who)
            net = "metal_%s_tie_hi" % island(instance)
            moves.append((ties[island(instance)], "HI", net))
        elif not net.startswith("metal_") and net not in {name for name, _ in blocks}:
            fail("net %s not in the DEF" % net)
        moves.append((instance, pin, net))

    touched = set()
    removed = {}
    added = {}
    for instance, pin, net in moves:
        old = nets.get((instance, pin))
        if old == net:
            continue
        if old is not None:
            removed.setdefault(old, []).append((instance, pin))
            touched.add(old)
        added.setdefault(net, []).append((instance, pin))
        touched.add(net)
        nets[(instance, pin)] = net

    out_blocks = []
    known = set()
    for name, block in blocks:
        known.add(name)
        if name not in touched:
            out_blocks.append(block)
            continue
        pins = [pair for pair in connections_of(block) if pair not in removed.get(name, [])]
        pins += added.get(name, [])
        use = re.search(r"\+\s+USE\s+(\S+)", block)
        out_blocks.append("    - %s %s\n      + USE %s ;" % (
            name, " ".join("( %s %s )" % pair for pair in pins), use.group(1) if use else "SIGNAL"))
    for name in sorted(set(added) - known):
        out_blocks.append("    - %s %s\n      + USE SIGNAL ;" % (
            name, " ".join("( %s %s )" % pair for pair in added[name])))
    # A tie net whose every load was taken goes, and any other net left with
    # fewer than two pins would be a dangling wire
    kept_blocks = []
    for block in out_blocks:
        name = re.match(r"\s*-\s+(\S+)", block).group(1)
        pins = connections_of(block)
        if name in touched and len(pins) < 2:
            if not all(instance.startswith("spare_") and pin in ("LO", "HI") for instance, pin in pins):
                fail("net %s is left with %d pins" % (name, len(pins)))
            touched.discard(name)
            continue
        kept_blocks.append(block)
    out_blocks = kept_blocks

    nets_text = "NETS %d ;\n%s\nEND NETS\n" % (len(out_blocks), "\n".join(block.rstrip() for block in out_blocks))
    out = text[:start.start()] + nets_text + text[end.end():]
    # Metal fill goes, and the finish step fills again round the new wiring
    out = re.sub(r"^FILLS \d+ ;\n.*?^END FILLS\n", "", out, count=1, flags=re.S | re.M)
    open(out_path, "w").write(out)

    touched_pins = []
    for block in out_blocks:
        name = re.match(r"\s*-\s+(\S+)", block).group(1)
        if name in touched:
            touched_pins += [(name, instance, pin) for instance, pin in connections_of(block) if instance != "PIN"]
    sizes, pins = lef_pins(lef_path, {components[instance][0] for _, instance, _ in touched_pins})
    with open(work_dir + "/touched.txt", "w") as out:
        out.write("".join(name + "\n" for name in sorted(touched)))
    with open(work_dir + "/cells.txt", "w") as out:
        out.write("".join(roles[role] + "\n" for role, _, _ in cells))
    with open(work_dir + "/pins.txt", "w") as out:
        for name, instance, pin in touched_pins:
            x, y = pin_place(components[instance], pin, sizes, pins)
            role = "driver" if pin in ("Q", "X", "Y", "HI", "LO") else "load"
            out.write("%s %s %s/%s %d %d\n" % (name, role, instance, pin, x, y))
    with open(work_dir + "/changes.txt", "w") as out:
        for instance, pin, net in moves:
            out.write("%s %s %s\n" % (instance, pin, net))
    print("metal_patch: %d pins moved, %d nets to route (%d new)" % (
        len(moves), len(touched), len(set(added) - known)))


def main(argv):
    if len(argv) == 5 and argv[1] == "pick":
        pick(*argv[2:])
    elif len(argv) == 8 and argv[1] == "edit":
        edit(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
