#!/usr/bin/env python3
# Hand-off constraints with one budget changed

import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a hand-off SDC with the AHB-Lite inputs' maximum delay changed")
parser.add_argument("sdc", help="functional hand-off SDC of the top at one corner")
parser.add_argument("out", help="copy to write")
parser.add_argument("--delay", default="1240.0", help="new maximum input delay in ps")
args = parser.parse_args()

line = "set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs"
with open(args.sdc) as handle:
    text = handle.read()

# Change the one line and nothing else
if text.count(line + "\n") != 1:
    sys.exit(f"change budget: '{line}' is not in {args.sdc} exactly once")
text = text.replace(line + "\n", f"set_input_delay {{*}}$fabric_outside -max {args.delay} $ahb_inputs\n")
with open(args.out, "w") as handle:
    handle.write(text)
print(f"change budget: {args.out} times the AHB-Lite inputs against {args.delay} ps")
