"""DEF reading shared by the ECO checks: components, special wiring and clock nets."""

import os
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)"
                       r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?)?")
FILLER = re.compile(r"__fill_\d+$")
TAP = re.compile(r"__tapvpwrvgnd_\d+$")
MACRO = re.compile(r"^sky130_sram_")
DELAY = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
FLOP = re.compile(r"__(df|edf|sdf|sedf|dlx|dlr|dlc|sdlc)")


def sections(path, names):
    """Yield (section, line) for every line inside the named top-level sections."""
    current = None
    with open(path) as source:
        for line in source:
            if current is None:
                word = line.split(" ", 1)[0].strip()
                if word in names:
                    current = word
                continue
            if line.startswith("END " + current):
                current = None
                continue
            yield current, line


def components(path):
    """Every component: name -> (master, status, x, y, orientation)."""
    found = {}
    text = ""
    for _, line in sections(path, ("COMPONENTS",)):
        text = text + line if text else line
        if not text.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(text)
        text = ""
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        found[name] = (master, status, int(x) if x else None, int(y) if y else None, orient)
    return found


def is_standard_cell(master):
    return not (FILLER.search(master) or TAP.search(master) or MACRO.search(master))


def special_wiring(path):
    """Routing of every special net: name -> sorted list of its wire and via statements."""
    wiring = {}
    name = None
    routed = False
    for _, line in sections(path, ("SPECIALNETS",)):
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            wiring[name] = []
            routed = False
        if name is None:
            continue
        if "+ ROUTED" in stripped or "+ FIXED" in stripped or "+ COVER" in stripped or "+ SHIELD" in stripped:
            routed = True
        if routed:
            statement = re.sub(r"^\+\s+(ROUTED|FIXED|COVER|SHIELD)\s+", "", stripped)
            statement = re.sub(r"^NEW\s+", "", statement).rstrip(" ;")
            if statement and not statement.startswith("+ USE"):
                wiring[name].append(statement)
        if stripped.endswith(";"):
            routed = False
    return {net: sorted(shapes) for net, shapes in wiring.items()}


def clock_drivers(path, cells):
    """Cells on nets with USE CLOCK other than registers and macros: the clock tree's own cells."""
    tree = set()
    header = None
    for _, line in sections(path, ("NETS",)):
        stripped = line.strip()
        if stripped.startswith("- "):
            header = stripped
        elif header is not None:
            header += " " + stripped
        if header is not None and ("+ USE" in stripped or "+ ROUTED" in stripped or stripped.endswith(";")):
            if "+ USE CLOCK" in header:
                for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", header):
                    master = cells.get(instance, ("",))[0]
                    if master and not FLOP.search(master) and not MACRO.search(master):
                        tree.add(instance)
            header = None
    return tree


def cell_sizes(lef_path=None):
    """Width and height of every cell of the standard-cell LEF, in microns."""
    if lef_path is None:
        lef_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef",
                                "sky130_fd_sc_hd_merged.lef")
    sizes = {}
    macro = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
