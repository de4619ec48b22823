#!/usr/bin/env python3
"""Pass a failed check of the project's own only where signoff/pending lists
every miss that it printed.

A miss is a line 'MISS TEXT', and its key is PREFIX_WORD, with WORD the
first word of TEXT, for example fast_floorplan_utilization. The check's log
must end in its own verdict, so that a check that did not run still fails.

Usage: open_misses.py LOG PREFIX [PENDING]
"""

import sys


def main(log_path, prefix, pending_path="signoff/pending"):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    misses = [line[5:] for line in lines if line.startswith("MISS ")]
    if not misses or not any("CHECK FAILED" in line for line in lines):
        print(f"{log_path}: no misses and no verdict of the check, so it did not run through")
        return 1

    listed = set()
    with open(pending_path) as handle:
        for row in handle:
            words = row.split()
            if words and not words[0].startswith("#"):
                listed.add(words[0])

    unlisted = 0
    for text in misses:
        key = f"{prefix}_{text.split()[0]}"
        if key in listed:
            print(f"open (listed as {key}): {text}")
        else:
            print(f"not listed ({key}): {text}")
            unlisted += 1
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
