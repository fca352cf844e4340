#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour and check the SLVT share")
parser.add_argument("design", help="netlist (Verilog) or layout (DEF)")
parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=FILE",
                    help="count a block's own netlist or DEF once for each of its instances")
args = parser.parse_args()

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")

# Fill, tap and decap cells carry no logic, and the layout adds as many as the area leaves, so
# counting them would dilute the share. They are listed but left out of it.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


# Return the master of every instance
def masters(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}
    return [master for master in found if master not in keywords]


# Count one file by flavour
def count(path):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master in masters(path):
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical[match.group(1)] += 1
        elif match:
            flavours[match.group(1)] += 1
        else:
            macros[master] += 1
    return flavours, physical, macros


print(f"slvt: counting {args.design}")
flavours, physical, macros = count(args.design)

# Add each block's cells once for each instance
for entry in args.block:
    module, path = entry.split("=", 1)
    instances = macros.pop(module, 0)
    if instances == 0:
        print(f"slvt: FAIL, {args.design} has no instance of {module}")
        sys.exit(1)
    print(f"slvt: counting {path} for {instances} instances of {module}")
    block_flavours, block_physical, block_macros = count(path)
    for name, number in block_flavours.items():
        flavours[name] += number * instances
    for name, number in block_physical.items():
        physical[name] += number * instances
    for name, number in block_macros.items():
        macros[name] += number * instances

total = sum(flavours.values())
if total == 0:
    print("slvt: FAIL, no standard cells found")
    sys.exit(1)

print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
for name, label in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
    print(f"{label:<10}{flavours[name]:>10}{100.0 * flavours[name] / total:>8.1f}%")
print(f"{'total':<10}{total:>10}")
print(f"slvt: left out {sum(physical.values())} fill, tap and decap cells")
for name, number in sorted(macros.items()):
    print(f"slvt: left out {number} macros {name}")

share = 100.0 * flavours["SL"] / total
print(f"FIGURE slvt_pct {share:.2f}")
if share > args.limit:
    print(f"slvt: FAIL, SLVT is {share:.2f}% of standard cells, above {args.limit:g}%")
    sys.exit(1)
print(f"slvt: PASS, SLVT is {share:.2f}% of standard cells, limit {args.limit:g}%")
