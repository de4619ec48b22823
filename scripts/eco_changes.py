#!/usr/bin/env python3
"""Cells that the production ECO added, resized or moved, against its routed base.

At most 4% of the base's standard cells (fillers and taps aside) may change,
and no flop or clock gate may be added, removed or resized.

Usage: eco_changes.py BASE_DEF ECO_DEF
"""

import sys

import eco_def

CHANGE_LIMIT_PCT = 4.0


def main(base_path, eco_path):
    base = eco_def.components(base_path)
    eco = eco_def.components(eco_path)
    base_cells = {name: state for name, state in base.items() if eco_def.is_standard_cell(state[0])}
    eco_cells = {name: state for name, state in eco.items() if eco_def.is_standard_cell(state[0])}

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells)
                   if base_cells[name][0] == eco_cells[name][0] and base_cells[name][2:] != eco_cells[name][2:])
    changed = len(added) + len(resized) + len(moved)
    share = 100.0 * changed / len(base_cells)

    flops_base = {name for name, state in base_cells.items() if eco_def.FLOP.search(state[0])}
    flops_eco = {name for name, state in eco_cells.items() if eco_def.FLOP.search(state[0])}
    flops_added = sorted(flops_eco - flops_base)
    flops_removed = sorted(flops_base - flops_eco)
    flops_changed = sorted(name for name in flops_base & flops_eco if base_cells[name] != eco_cells[name])

    print("base standard cells: %d, ECO: %d" % (len(base_cells), len(eco_cells)))
    print("added %d, resized %d, moved %d, removed %d" % (len(added), len(resized), len(moved), len(removed)))
    state = "ok" if share <= CHANGE_LIMIT_PCT else "MISS"
    print("%-5s changed cells: %d, %.2f%% of the base (at most %.1f%%)" % (state, changed, share, CHANGE_LIMIT_PCT))
    flop_state = "ok" if not (flops_added or flops_removed or flops_changed) else "MISS"
    print("%-5s flops and clock gates: %d in the base, %d added, %d removed, %d resized or moved"
          % (flop_state, len(flops_base), len(flops_added), len(flops_removed), len(flops_changed)))
    for name in (flops_added + flops_removed + flops_changed)[:20]:
        print("      flop changed: %s" % name)

    if state != "ok" or flop_state != "ok":
        print("ECO CHANGE CHECK FAILED")
        return 1
    print("ECO CHANGE CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
