#!/usr/bin/env python3
# ============================================================================
# sdf_for_icarus.py : rewrites an SDF file into the form Icarus reads
# ============================================================================

import re
import sys

# Icarus reads SDF numbers in the time unit of the annotated module (1 ns in
# the kit models) whatever TIMESCALE says, and takes the typical value of a
# triple, which OpenSTA leaves empty. Every delay is therefore scaled to ns,
# and an empty typical value is filled with the maximum.

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TRIPLE = re.compile(r"\((" + NUMBER + r")?:(" + NUMBER + r")?:(" + NUMBER + r")?\)")
SINGLE = re.compile(r"\((" + NUMBER + r")\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d*\.?\d*)\s*(fs|ps|ns|us)\s*\)")


def main(source, target):
    text = open(source).read()

    match = TIMESCALE.search(text)
    scale = 1.0
    if match:
        scale = float(match.group(1) or 1) * UNITS[match.group(2)]
        text = text[:match.start()] + "(TIMESCALE 1ns)" + text[match.end():]

    first_cell = text.find("(CELL")
    if first_cell < 0:
        sys.exit(f"FAIL no CELL entry in {source}")
    header, cells = text[:first_cell], text[first_cell:]

    def value(number):
        return f"{float(number) * scale:.6f}"

    def triple(match):
        low, typical, high = match.groups()
        if typical is None:
            typical = high if high is not None else low
        if typical is None:
            return match.group(0)
        low = low if low is not None else typical
        high = high if high is not None else typical
        return f"({value(low)}:{value(typical)}:{value(high)})"

    def single(match):
        return f"({value(match.group(1))})"

    cells = TRIPLE.sub(triple, cells)
    cells = SINGLE.sub(single, cells)
    open(target, "w").write(header + cells)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: sdf_for_icarus.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
