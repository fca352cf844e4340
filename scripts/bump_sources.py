#!/usr/bin/env python3
# Bump feed points of the top
#
# Usage: python3 scripts/bump_sources.py TOP.def > sources.toml

import re
import sys

BUMP_STRAP_WIDTH = 1600
ROW_PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)

# Read the vertical M9 straps of each supply net from the routed DEF
def read_straps(path):
    straps = {"VDD": [], "VSS": []}
    net = None
    units = 1000.0
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(path) as layout:
        for line in layout:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special and line.startswith("- "):
                net = line.split()[1]
            elif in_special and net in straps:
                found = stripe.search(line)
                if found:
                    width, x0, y0, x1, y1 = (int(value) for value in found.groups())
                    if width == BUMP_STRAP_WIDTH and x0 == x1:
                        straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return straps

straps = read_straps(sys.argv[1])
for net in straps:
    if not straps[net]:
        sys.exit(f"bump sources: no {BUMP_STRAP_WIDTH / 1000:.1f} um M9 straps of {net} in {sys.argv[1]}")
    straps[net].sort()

# Put each rail's bumps on every second strap of its net, in rows 50 um apart
# VDD takes the odd straps from the west and rows from 25 um up, VSS the even ones from the third
# and rows from 50 um up, so that the two rails' bumps sit half a pitch apart each way.
layout = {"VDD": (1, 25.0), "VSS": (2, 50.0)}
print("sources.VDD = [")
for net in ("VDD", "VSS"):
    if net == "VSS":
        print("]")
        print("sources.VSS = [")
    first, row_start = layout[net]
    for x, bottom, top in straps[net][first::2]:
        row = row_start
        while row + max(PAD_POINTS) <= top:
            points = ", ".join(f'["M9", {x:.2f}, {row + offset:.1f}]' for offset in PAD_POINTS)
            print(f"  {points},")
            row += ROW_PITCH
print("]")
