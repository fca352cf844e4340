#!/usr/bin/env python3
# Drop output ports from a netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs turned into inner wires.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--module", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the module's header and body
header = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"drop_ports: no module {args.module} in {args.netlist}")
body_end = text.find("endmodule", header.end())

# Take each port off the header and declare it as a wire
ports = [name.strip() for name in header.group(1).split(",")]
body = text[header.end():body_end]
for port in args.port:
    if port not in ports:
        sys.exit(f"drop_ports: {args.module} has no port {port}")
    ports.remove(port)
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
    print(f"drop_ports: {args.module}.{port} is now an inner wire")

new_header = f"module {args.module} (" + ",\n    ".join(ports) + ");"
with open(args.copy, "w") as copy:
    copy.write(text[:header.start()] + new_header + body + text[body_end:])
