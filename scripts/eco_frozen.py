#!/usr/bin/env python3
"""Macros and the power grid of the production ECO against its routed base.

Every macro keeps its place, orientation and status, and every special net
keeps exactly the wires and vias it had.

Usage: eco_frozen.py BASE_DEF ECO_DEF
"""

import sys

import eco_def


def main(base_path, eco_path):
    misses = []

    # Macros
    base = {name: state for name, state in eco_def.components(base_path).items() if eco_def.MACRO.search(state[0])}
    eco = {name: state for name, state in eco_def.components(eco_path).items() if eco_def.MACRO.search(state[0])}
    for name in sorted(set(base) | set(eco)):
        if base.get(name) != eco.get(name):
            misses.append("macro %s: %s in the base, %s after the ECO" % (name, base.get(name), eco.get(name)))
    print("macros: %d in the base, %d after the ECO, %d differ" % (len(base), len(eco), len(misses)))

    # Power grid
    base_grid = eco_def.special_wiring(base_path)
    eco_grid = eco_def.special_wiring(eco_path)
    for net in sorted(set(base_grid) | set(eco_grid)):
        before = base_grid.get(net, [])
        after = eco_grid.get(net, [])
        if before != after:
            lost = len(set(before) - set(after))
            gained = len(set(after) - set(before))
            misses.append("special net %s: %d shapes in the base, %d after the ECO (%d lost, %d new)"
                          % (net, len(before), len(after), lost, gained))
        print("special net %s: %d wire and via statements" % (net, len(after)))

    for miss in misses:
        print("MISS  " + miss)
    if misses or not base or not base_grid:
        print("ECO FROZEN CHECK FAILED")
        return 1
    print("ECO FROZEN CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
