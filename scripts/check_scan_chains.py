#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--report", help="chain report of the stitch step, for its flop counts")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=LENGTHS",
                    help="a block's own chain file, written by an earlier trace")
parser.add_argument("--out", required=True, help="simulator arguments with each chain's length and polarity")
args = parser.parse_args()

BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [plain(part) for part in value[1:-1].split(",")]
    return [plain(value)]


# Read the chain files of blocks
blocks = {}
for entry in args.block:
    module, path = entry.split("=", 1)
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\+chain_(length|invert)_(\d+)=(\d+)", line)
            if match:
                chains.setdefault(int(match.group(2)), {})[match.group(1)] = int(match.group(3))
    blocks[module] = chains

# Read the netlist's instances
with open(args.netlist) as handle:
    text = handle.read()
text = re.sub(r"//[^\n]*", "", text)
cells = {}
loads = {}
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
for master, name, body in statement.findall(text):
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    name = plain(name)
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
        pins[pin] = bits(value)
    cells[name] = (master, pins)

    # Index only the inputs that a chain may pass through
    followed = []
    if master.startswith("SDF"):
        followed = [("SI", 0)]
    elif master.startswith("DLL"):
        followed = [("D", 0)]
    elif BUFFERS.match(master) or INVERTERS.match(master):
        followed = [("A", 0)]
    elif master in blocks and "scan_in" in pins:
        width = len(pins["scan_in"])
        followed = [("scan_in", width - 1 - index) for index in range(width)]
    for pin, index in followed:
        if pin in pins:
            net = pins[pin][0] if pin != "scan_in" else pins[pin][width - 1 - index]
            loads.setdefault(net, []).append((name, pin, index))

print(f"scan: {len(cells)} instances read from {args.netlist}")


# Find the next chain element behind a net, through buffers and inverters
def next_elements(net, chain):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append(("port", None, None, inverted))
        for name, pin, index in loads.get(net, []):
            master, pins = cells[name]
            if pin == "A":
                output = pins.get("Y")
                if output:
                    pending.append((output[0], inverted ^ bool(INVERTERS.match(master))))
            else:
                found.append((name, pin, index, inverted))
    return found


# Follow each chain from its scan input to its scan output
counts = {}
if args.report:
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): \S+, (\d+) flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))

failures = 0
lines = []
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    length = 0
    own = 0
    inverters = 0
    latches = 0
    problem = None
    while True:
        found = next_elements(net, chain)
        if len(found) != 1:
            what = "nothing" if not found else ", ".join(str(item[0]) for item in found[:4])
            problem = f"net {net} reaches {what}"
            break
        name, pin, index, inverted = found[0]
        inverters += inverted
        if name == "port":
            break
        master, pins = cells[name]
        if master.startswith("SDF"):
            length += 1
            own += 1
            inverters += 1
            net = pins["QN"][0]
        elif master.startswith("DLL"):
            latches += 1
            net = pins["Q"][0]
        else:
            block = blocks[master].get(index)
            if block is None:
                problem = f"block {name} has no chain {index}"
                break
            length += block["length"]
            inverters += block["invert"]
            outputs = pins["scan_out"]
            net = outputs[len(outputs) - 1 - index]
        if length > 10 ** 6:
            problem = "loop"
            break

    if problem is None and chain in counts and counts[chain] != own:
        problem = f"{own} flops traced against {counts[chain]} in the chain report"
    if problem is None:
        print(f"scan: chain {chain} traced, {length} flops, lockup latches {latches}, "
              f"{'inverting' if inverters % 2 else 'not inverting'}")
    else:
        failures += 1
        print(f"scan: chain {chain} broken after {length} flops: {problem}")
        # Keep the stitch report's count, so that the simulation shows the break too
        length = counts.get(chain, length)
    lines.append(f"+chain_length_{chain}={max(length, 1)}")
    lines.append(f"+chain_invert_{chain}={inverters % 2}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

if failures:
    print(f"scan trace: FAIL, {failures} of {args.chains} chains broken")
    sys.exit(1)
print(f"scan trace: PASS, {args.chains} chains")
