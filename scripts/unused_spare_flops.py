#!/usr/bin/env python3
"""Print the number of spare scan flops in a netlist whose clock is still on
their island's tie net, which the scan rule leaves off the chains.

Usage: unused_spare_flops.py NETLIST
"""

import re
import sys


def main(path):
    text = open(path).read()
    flops = re.findall(r"^\s*sky130_fd_sc_hd__s(?:e)?df\w*_\d+\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S)
    unused = 0
    for name, pins in flops:
        clock = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", pins)
        if not clock:
            sys.exit("unused_spare_flops: %s has no clock pin" % name)
        if clock.group(1).startswith("spare_"):
            unused += 1
    print(unused)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
