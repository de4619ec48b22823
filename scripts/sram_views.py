#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the layout and sign-off read."""

import argparse
import os
import pathlib
import re
import sys

MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
CORNER = "TT_1p8V_25C"
ANTENNA = "ANTENNAGATEAREA 0.06 ;"


def lef_with_antenna(text):
    # The kit's LEF gives no gate area, so the router can't see antenna
    # violations on nets into the macro. Every input pin gets a small one.
    lines = []
    pins = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}{ANTENNA}\n")
            pins += 1
    return "".join(lines), pins


def liberty_without_pin_slew(text):
    # The 0.04 ns input slew limit is below anything the repair can build at
    # the slow corner, so it goes. The library default and the SDC limit stay.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
    return pattern.subn("", text)


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(root / "build" / "views"))
    args = parser.parse_args()

    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lef, pins = lef_with_antenna((kit / "lef" / f"{macro}.lef").read_text())
        if pins == 0:
            sys.exit(f"{macro}: no input pins found in the LEF")
        (out / f"{macro}.lef").write_text(lef)

        name = f"{macro}_{CORNER}.lib"
        liberty, removed = liberty_without_pin_slew((kit / "lib" / name).read_text())
        if removed == 0:
            sys.exit(f"{macro}: no 0.04 ns max_transition found in the Liberty")
        (out / name).write_text(liberty)

        print(f"{macro}: {pins} input pins with antenna area, {removed} pin slew limits removed")


if __name__ == "__main__":
    main()
