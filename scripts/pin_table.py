#!/usr/bin/env python3
# Pin table of the routed top

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List the pins of a routed DEF by edge, in order along each edge")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--out", required=True, help="table to write")
args = parser.parse_args()


class ParseError(Exception):
    pass


# Orientations as (x, y) transforms of a shape about its pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Tokens:
    def __init__(self, tokens, lines):
        self.tokens = tokens
        self.lines = lines
        self.position = 0

    def fail(self, why, number=None):
        if number is None:
            number = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise ParseError(f"line {number}: {why}: {self.lines[number].strip()}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("pin ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, word):
        token, number = self.next()
        if token != word:
            self.fail(f"expected '{word}', found '{token}'", number)

    def integer(self):
        token, number = self.next()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"expected an integer, found '{token}'", number)
        return int(token)

    def point(self):
        self.expect("(")
        x = self.integer()
        y = self.integer()
        self.expect(")")
        return x, y


# Parse one pin statement, from '-' to ';'
def parse_pin(statement):
    first_line = statement.tokens[0][1]
    statement.expect("-")
    name = statement.next()[0]
    pin = {"name": name, "line": first_line, "net": None, "direction": None, "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    while True:
        token, number = statement.next()
        if token == ";":
            break
        if token != "+":
            statement.fail(f"expected '+' or ';', found '{token}'", number)
        keyword, number = statement.next()
        if keyword == "NET":
            pin["net"] = statement.next()[0]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = statement.next()[0]
        elif keyword == "USE":
            pin["use"] = statement.next()[0]
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            layer = statement.next()[0]
            lower = statement.point()
            upper = statement.point()
            port["shapes"].append((layer, lower, upper))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or port["placement"] is not None:
                statement.fail(f"{keyword} without a port of its own", number)
            origin = statement.point()
            orientation, number = statement.next()
            if orientation not in ORIENTATIONS:
                statement.fail(f"unknown orientation '{orientation}'", number)
            port["placement"] = (keyword, origin, orientation)
        else:
            statement.fail(f"cannot parse '{keyword}'", number)
    if statement.position != len(statement.tokens):
        statement.fail("text after the end of the pin", statement.tokens[statement.position][1])
    return pin


# Read the die, the units and the pins of a DEF
def read_def(path):
    lines = {}
    design = None
    units = None
    die = None
    declared = None
    pins = []
    pending = []
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.fullmatch(r"PINS\s+\d+\s*;", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue
            if text == "END PINS":
                break
            lines[number] = line
            if not text:
                continue
            if not pending and not text.startswith("-"):
                raise ParseError(f"line {number}: expected a pin: {text}")
            pending.extend((token, number) for token in text.split())
            if pending[-1][0] == ";":
                pins.append(parse_pin(Tokens(pending, lines)))
                pending = []
        else:
            raise ParseError("no END PINS" if in_pins else "no PINS section")
    if pending:
        raise ParseError(f"line {pending[0][1]}: pin without its closing ';': {lines[pending[0][1]].strip()}")
    if units is None or die is None:
        raise ParseError("no UNITS or DIEAREA ahead of the pins")
    if declared != len(pins):
        raise ParseError(f"PINS declares {declared} pins, {len(pins)} read")
    return design, units, die, pins


# Stream or group of a pin, and its bit within the stream's word
def stream_of(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    if not match:
        return "none", ""
    base, index = match.group(1), match.group(2)
    if base in ("frame_valid", "frame_ready", "frame_last") and index is not None:
        return f"head {index}", ""
    if base == "frame_data" and index is not None:
        return f"head {int(index) // 32}", str(int(index) % 32)
    if base.startswith("quad_"):
        return "quad input", index or ""
    if base in ("core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"):
        return "clocks and resets", index or ""
    if base.startswith("ahb_"):
        return "AHB-Lite", index or ""
    if base in ("scan_en", "test_mode", "scan_in", "scan_out"):
        return "scan and test", index or ""
    return "none", index or ""


try:
    design, units, die, pins = read_def(args.def_file)
except (OSError, ParseError) as error:
    print(f"pin table: FAIL, {args.def_file}: {error}")
    sys.exit(1)
print(f"pin table: {len(pins)} pins read from {args.def_file}")

# Place each signal pin on its edge
edges = {"south": [], "west": [], "north": [], "east": [], "off": []}
supplies = []
problems = []
for pin in pins:
    if pin["special"] or pin["use"] in ("POWER", "GROUND"):
        supplies.append(pin["name"])
        continue
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1 or pin["ports"][0]["placement"] is None:
        problems.append(f"line {pin['line']}: pin {pin['name']} needs exactly one placed shape")
        continue
    layer, lower, upper = pin["ports"][0]["shapes"][0]
    _, (x, y), orientation = pin["ports"][0]["placement"]
    corners = [ORIENTATIONS[orientation](*corner) for corner in (lower, upper)]
    left = x + min(corner[0] for corner in corners)
    right = x + max(corner[0] for corner in corners)
    bottom = y + min(corner[1] for corner in corners)
    top = y + max(corner[1] for corner in corners)
    touched = [edge for edge, on in (("south", bottom <= die[1]), ("west", left <= die[0]),
                                     ("north", top >= die[3]), ("east", right >= die[2])) if on]
    stream, bit = stream_of(pin["name"])
    row = {"name": pin["name"], "stream": stream, "bit": bit, "layer": layer, "x": x, "y": y}
    edges[touched[0] if len(touched) == 1 else "off"].append(row)

if problems:
    for problem in problems:
        print(f"pin table: {problem}")
    print(f"pin table: FAIL, {len(problems)} pins cannot be placed on an edge")
    sys.exit(1)

# Order along each edge
edges["south"].sort(key=lambda row: (row["x"], row["y"]))
edges["north"].sort(key=lambda row: (row["x"], row["y"]))
edges["west"].sort(key=lambda row: (row["y"], row["x"]))
edges["east"].sort(key=lambda row: (row["y"], row["x"]))
edges["off"].sort(key=lambda row: (row["x"], row["y"]))

# Write the table
decimals = next(places for places in range(7) if 10 ** places % units == 0 or places == 6)
COLUMNS = [("order", ">"), ("pin", "<"), ("stream", "<"), ("bit", ">"), ("layer", "<"),
           ("x um", ">"), ("y um", ">")]


def um(value):
    return f"{value / units:.{decimals}f}"


def cells(order, row):
    return [str(order), row["name"], row["stream"], row["bit"], row["layer"], um(row["x"]), um(row["y"])]


every_row = [cells(0, row) for rows in edges.values() for row in rows]
widths = [max([len(title)] + [len(values[index]) for values in every_row])
          for index, (title, _) in enumerate(COLUMNS)]


def line_of(values):
    return "  ".join(f"{value:{align}{width}}" for value, (_, align), width in zip(values, COLUMNS, widths)).rstrip()


SECTIONS = [("south", "South edge, west to east"), ("west", "West edge, south to north"),
            ("north", "North edge, west to east"), ("east", "East edge, south to north"),
            ("off", "Off the edges or on a corner")]
signal_count = sum(len(rows) for rows in edges.values())
output = [
    f"# Pin order of {design}",
    f"# Generated by scripts/pin_table.py from {args.def_file}",
    f"# Die {um(die[2] - die[0])} by {um(die[3] - die[1])} um, {signal_count} signal pins",
    f"# Supply pins {' and '.join(supplies) or 'none'} are straps across the die and are not listed",
    "# Bit is the index within the stream's word (frame_data[32h+i] is bit i of head h)",
]
for edge, title in SECTIONS:
    rows = edges[edge]
    output.append("")
    if not rows:
        output.append(f"{title}: no pins")
        continue
    output.append(f"{title}, {len(rows)} pin{'s' if len(rows) > 1 else ''}")
    output.append(line_of([title for title, _ in COLUMNS]))
    output.append("  ".join("-" * width for width in widths))
    for order, row in enumerate(rows, 1):
        output.append(line_of(cells(order, row)))

with open(args.out, "w") as handle:
    handle.write("\n".join(output) + "\n")

# Report the edges
others = len(edges["north"]) + len(edges["east"]) + len(edges["off"])
print(f"pin table: {len(edges['south'])} south, {len(edges['west'])} west, "
      f"{len(supplies)} supply pins left out")
if others:
    print(f"pin table: {len(edges['north'])} north, {len(edges['east'])} east, "
          f"{len(edges['off'])} off the edges or on a corner")
else:
    print("pin table: no pins on the north or east edge or off the edges")
print(f"pin table: wrote {args.out}")
