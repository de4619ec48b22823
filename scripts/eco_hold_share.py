#!/usr/bin/env python3
"""Hold buffers of the production revision as a share of its cell area.

A hold buffer is a cell that hold repair inserted (named hold*, in the base
flow and in the ECO) or a delay cell off the clock tree, which only hold
repair chooses. Base and ECO together must stay under 2% of the cell area
(fillers, taps and macros aside).

Usage: eco_hold_share.py BASE_DEF ECO_DEF
"""

import sys

import eco_def

HOLD_SHARE_LIMIT_PCT = 2.0


def hold_cells(path):
    cells = eco_def.components(path)
    tree = eco_def.clock_drivers(path, cells)
    sizes = eco_def.cell_sizes()
    total = 0.0
    hold = {}
    for name, state in cells.items():
        master = state[0]
        if not eco_def.is_standard_cell(master):
            continue
        width, height = sizes[master]
        total += width * height
        if name not in tree and (name.startswith("hold") or eco_def.DELAY.search(master)):
            hold[name] = width * height
    return hold, total


def main(base_path, eco_path):
    base_hold, base_area = hold_cells(base_path)
    eco_hold, eco_area = hold_cells(eco_path)
    added = set(eco_hold) - set(base_hold)
    share = 100.0 * sum(eco_hold.values()) / eco_area

    print("base: %d hold buffers, %.0f um2 of %.0f um2 of cells (%.2f%%)"
          % (len(base_hold), sum(base_hold.values()), base_area, 100.0 * sum(base_hold.values()) / base_area))
    print("ECO: %d hold buffers added, %.0f um2" % (len(added), sum(eco_hold[name] for name in added)))
    state = "ok" if share < HOLD_SHARE_LIMIT_PCT else "MISS"
    print("%-5s hold buffers after the ECO: %d, %.0f um2 of %.0f um2 of cells, %.2f%% (under %.1f%%)"
          % (state, len(eco_hold), sum(eco_hold.values()), eco_area, share, HOLD_SHARE_LIMIT_PCT))
    if state != "ok":
        print("ECO HOLD SHARE CHECK FAILED")
        return 1
    print("ECO HOLD SHARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
