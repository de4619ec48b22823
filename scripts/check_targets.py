#!/usr/bin/env python3
"""Hold the routed layout's report to the targets that sign-off does not measure.

The production ECO freezes the clock tree and every flop, so the base layout
must already keep the clock tree and every flop-driven net under the
production transition limit, and its hold buffers must leave room under the
production share.

Usage: check_targets.py FINAL_REPORT
"""

import re
import sys

TRANSITION_LIMIT_NS = 1.0
HOLD_SHARE_LIMIT_PCT = 2.0

TRANSITION_LINES = {
    "clock pins of registers and macros": "clock pins",
    "clock tree cells": "clock tree cells",
    "flop outputs and their loads": "flop outputs and their loads",
}


def main(path):
    text = open(path).read()
    misses = []
    found = 0

    limit = re.search(r"Transition at the slow corner against ([0-9.]+) ns", text)
    if not limit or float(limit.group(1)) != TRANSITION_LIMIT_NS:
        misses.append("the report does not measure transition against %.1f ns" % TRANSITION_LIMIT_NS)

    for line, label in TRANSITION_LINES.items():
        match = re.search(re.escape(line) + r": worst ([0-9.]+) ns at (\S+), (\d+) over", text)
        if not match:
            misses.append("no line for %s in the report" % label)
            continue
        found += 1
        worst, where, over = float(match.group(1)), match.group(2), int(match.group(3))
        state = "ok" if over == 0 and worst <= TRANSITION_LIMIT_NS else "MISS"
        print("%-5s %s: worst %.3f ns at %s, %d over %.1f ns" % (state, label, worst, where, over,
                                                                 TRANSITION_LIMIT_NS))
        if state != "ok":
            misses.append(label)

    match = re.search(r"Hold buffers: (\d+), (\d+) um2 of (\d+) um2 of cells \(([0-9.]+)%\)", text)
    if not match:
        misses.append("no hold-buffer line in the report")
    else:
        found += 1
        share = 100.0 * float(match.group(2)) / float(match.group(3))
        state = "ok" if share < HOLD_SHARE_LIMIT_PCT else "MISS"
        print("%-5s hold buffers: %s, %.2f%% of cell area (under %.1f%%)" % (state, match.group(1), share,
                                                                            HOLD_SHARE_LIMIT_PCT))
        if state != "ok":
            misses.append("hold-buffer share")

    for miss in misses:
        print("MISS  " + miss)
    if misses or found != 4:
        print("TARGET CHECK FAILED: %d misses" % max(len(misses), 1))
        return 1
    print("TARGET CHECK PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
