#!/usr/bin/env python3
# Block abstract against the routed layout

import argparse
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}

# Pin shape orientation, as DEF names it, applied to an offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class ParseError(Exception):
    pass


def def_statements(path):
    """Return the DEF's units, die area and the statements of its PINS section."""
    units = die = None
    statements = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif re.match(r"PINS \d+ ;", stripped):
                    inside = True
                continue
            if stripped.startswith("END PINS"):
                break
            pending += " " + stripped
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append(statement.strip())
        else:
            raise ParseError(f"{path}: no END PINS")
    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    return units, die, statements


def parse_def_pin(statement):
    """Return name, use and the set of (layer, rectangle) of one DEF pin, in DEF units."""
    match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement)
    if not match:
        raise ParseError(f"DEF pin statement not understood: {statement[:80]}")
    name, rest = match.group(1), match.group(3)
    use = "SIGNAL"
    ports = []
    shapes = []
    for token in rest.split("+"):
        words = token.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("SPECIAL", "DIRECTION"):
            continue
        if keyword == "USE":
            use = words[1]
        elif keyword == "PORT":
            if shapes:
                raise ParseError(f"{name}: shapes ahead of the first PORT")
            ports.append([[], None])
        elif keyword == "LAYER":
            numbers = re.findall(r"-?\d+", token[token.index("("):]) if "(" in token else []
            if len(numbers) != 4:
                raise ParseError(f"{name}: LAYER shape not understood: {token.strip()}")
            if not ports:
                ports.append([[], None])
            ports[-1][0].append((words[1], tuple(int(value) for value in numbers)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            numbers = re.findall(r"-?\d+", token)
            orientation = words[-1]
            if len(numbers) != 2 or orientation not in ORIENTATIONS:
                raise ParseError(f"{name}: placement not understood: {token.strip()}")
            if not ports:
                raise ParseError(f"{name}: placement without shapes")
            ports[-1][1] = (int(numbers[0]), int(numbers[1]), orientation)
        else:
            raise ParseError(f"{name}: DEF pin keyword {keyword} not understood")
    placed = set()
    for port_shapes, place in ports:
        if place is None:
            raise ParseError(f"{name}: a port has no placement")
        x0, y0, orientation = place
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port_shapes:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            placed.add((layer, (min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0)))
    if not placed:
        raise ParseError(f"{name}: no shapes")
    return name, use, placed


def parse_lef(path, units):
    """Return the macro's size and its pins as name -> (use, set of (layer, rectangle)), in DEF units."""
    pins = {}
    size = None
    obstructions = set()
    scale = lambda text: round(float(text) * units)
    pin = layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (scale(words[1]), scale(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", set()]
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "USE" and section == "pin":
                pins[pin][0] = words[1]
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif keyword == "RECT" and section in ("pin", "obs"):
                values = [word for word in words[1:] if word != ";"]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"{path}:{number}: RECT not understood")
                if section == "pin":
                    x1, y1, x2, y2 = (scale(value) for value in values)
                    pins[pin][1].add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "END":
                if section == "pin" and len(words) > 1 and words[1] == pin:
                    section, pin, layer = None, None, None
                elif section == "obs" and len(words) == 1:
                    section = None
            elif keyword in ("POLYGON", "VIA"):
                raise ParseError(f"{path}:{number}: {keyword} shapes are not compared")
            elif section in ("pin", "obs") and keyword not in ("DIRECTION", "PORT", "SHAPE", "CLASS"):
                raise ParseError(f"{path}:{number}: {keyword} inside a pin not understood")
    if size is None:
        raise ParseError(f"{path}: no SIZE")
    return size, {name: (use, shapes) for name, (use, shapes) in pins.items()}, obstructions


def microns(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


def describe(shapes, units):
    return ", ".join(f"{layer} {microns(rect, units)}" for layer, rect in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Compare the block's LEF pins with its routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    args = parser.parse_args()

    try:
        print(f"block lef: reading the pins of {args.def_file}")
        units, die, statements = def_statements(args.def_file)
        def_pins = {}
        for statement in statements:
            name, use, shapes = parse_def_pin(statement)
            def_pins[name] = (use, shapes)
        print(f"block lef: {len(def_pins)} DEF pins, reading {args.lef}")
        size, lef_pins, obstructions = parse_lef(args.lef, units)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"block lef: FAIL, {error}")
        return 1

    problems = []

    # Compare the outline
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        problems.append(f"size {size[0] / units:g} x {size[1] / units:g} against the die's {width / units:g} x {height / units:g}")

    # Compare every signal pin both ways
    signal_count = 0
    for name, (use, shapes) in sorted(def_pins.items()):
        if use in SUPPLY_USES:
            continue
        signal_count += 1
        if name not in lef_pins:
            problems.append(f"{name} missing from the LEF")
            continue
        lef_shapes = lef_pins[name][1]
        if lef_shapes != shapes:
            problems.append(f"{name} at {describe(lef_shapes, units)} in the LEF, {describe(shapes, units)} in the DEF")
    for name, (use, _) in sorted(lef_pins.items()):
        if use not in SUPPLY_USES and name not in def_pins:
            problems.append(f"{name} in the LEF has no DEF pin")

    # Compare the supply pins on their own
    supply_problems = []
    supply_notes = []
    for name, (use, shapes) in sorted(def_pins.items()):
        if use not in SUPPLY_USES:
            continue
        if name not in lef_pins:
            supply_problems.append(f"supply {name} missing from the LEF")
            continue
        lef_shapes = lef_pins[name][1]
        layers = sorted({layer for layer, _ in shapes})
        missing = shapes - lef_shapes
        extra = lef_shapes - shapes
        if missing or extra:
            supply_problems.append(f"supply {name}: {len(missing)} DEF shapes not in the LEF, {len(extra)} LEF shapes not in the DEF")
        supply_notes.append(f"{name} {len(shapes)} shapes on {'/'.join(layers)}")
        print(f"block lef: supply {name}, {len(shapes)} DEF shapes on {' '.join(layers)}, {len(lef_shapes)} in the LEF")
    for name, (use, _) in sorted(lef_pins.items()):
        if use in SUPPLY_USES and name not in def_pins:
            supply_problems.append(f"supply {name} in the LEF has no DEF pin")

    # Report the obstructed layers
    print(f"block lef: obstructions on {' '.join(sorted(obstructions)) or 'no layer'}")
    pin_layers = {layer for _, shapes in def_pins.values() for layer, _ in shapes}
    for layer in sorted(pin_layers - obstructions):
        problems.append(f"no obstruction on {layer}, which carries pins")

    for problem in problems + supply_problems:
        print(f"block lef: {problem}")
    if problems or supply_problems:
        shown = "; ".join((problems + supply_problems)[:3])
        print(f"block lef: FAIL, differences {len(problems) + len(supply_problems)}: {shown}")
        return 1
    print(f"block lef: PASS, {signal_count} signal pins match the routed DEF in name, layer and rectangle; "
          f"supply {', '.join(supply_notes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
