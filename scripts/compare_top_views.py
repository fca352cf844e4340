#!/usr/bin/env python3
# Block timing views against flat timing

import argparse
import os
import re
import sys

TOLERANCE = 2.0
SETUP_CORNER, HOLD_CORNER = "SS", "FF"


class CheckError(Exception):
    pass


def read_slacks(path):
    """Return port -> (direction, slack, data and clock driver delays); slack None without a path."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"port (\S+) (input|output) (setup|hold) (?:none|(-?[0-9.]+)(?: drive (-?[0-9.]+) clock (-?[0-9.]+))?)",
                                 line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
            name, direction, _, slack, drive, clock = match.groups()
            drives = None if drive is None else (float(drive), float(clock))
            slacks[name] = (direction, None if slack is None else float(slack), drives)
    if not slacks:
        raise CheckError(f"{path} lists no port")
    return slacks


def read_arrivals(path):
    """Return clock -> (early, late) from an arrival file of either session."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            early = re.search(r" early (-?[0-9.]+)", line)
            late = re.search(r" late (-?[0-9.]+)", line)
            clock = re.match(r"arrival \S+ (\S+) ", line)
            if not (early and late and clock):
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            arrivals[clock.group(1)] = (float(early.group(1)), float(late.group(1)))
    for clock in ("core_clk", "fabric_clk"):
        if clock not in arrivals:
            raise CheckError(f"{path} has no arrival of {clock}")
    return arrivals


def read_model(path):
    """Return the model cell's pins as name -> {direction, clock, capacitance, arcs}."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    start = text.find('cell ("miyakodori_pg")')
    if start < 0:
        raise CheckError(f"{path} has no cell miyakodori_pg")
    pins = {}
    stack = []
    pin = None
    timing = None
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text[start:]):
        if match.group(1):
            stack.append(match.group(1))
            if match.group(1) == "pin":
                pin = match.group(2)
                pins[pin] = {"direction": None, "clock": False, "capacitance": None, "arcs": set()}
            elif match.group(1) == "timing" and pin:
                timing = {}
        elif match.group(0) == "}":
            if not stack:
                break
            group = stack.pop()
            if group == "timing" and pin and timing is not None:
                pins[pin]["arcs"].add((timing.get("timing_type", "combinational"), timing.get("related_pin")))
                timing = None
            elif group == "pin":
                pin = None
            if not stack:
                break
        elif pin and match.group(3):
            key, value = match.group(3), match.group(4).strip()
            if timing is not None and len(stack) and stack[-1] == "timing":
                timing[key] = value
            elif stack and stack[-1] == "pin":
                if key == "direction":
                    pins[pin]["direction"] = value
                elif key == "clock":
                    pins[pin]["clock"] = value == "true"
                elif key == "capacitance":
                    pins[pin]["capacitance"] = float(value)
    if not pins:
        raise CheckError(f"{path}: no pin in the cell")
    return pins


def read_named(path):
    """Return the named ports as (pattern, check, bound, reason) tuples."""
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    named = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"(\S+) (setup|hold) ([0-9.]+) (.+)", line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
            named.append((match.group(1), match.group(2), float(match.group(3)), match.group(4)))
    return named


def matches(port, pattern):
    """Return whether a port matches a pattern in which [*] stands for any bit of a bus."""
    return re.fullmatch(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"), port) is not None


def clock_of(port):
    return "fabric_clk" if port.startswith("ahb_") else "core_clk"


def check_model(path, ports):
    """Return the problems of one corner's model and a one-line summary."""
    pins = read_model(path)
    problems = []
    for clock in ("core_clk", "fabric_clk"):
        if not pins.get(clock, {}).get("clock"):
            problems.append(f"{clock} is not a clock pin")
    missing_cap = [name for name, pin in pins.items() if pin["capacitance"] is None]
    if missing_cap:
        problems.append(f"{len(missing_cap)} pins without capacitance, {missing_cap[0]} first")
    checks = outputs = 0
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            problems.append(f"{port} is not in the model")
            continue
        if pin["direction"] != direction:
            problems.append(f"{port} is {pin['direction']} in the model")
        related = {(kind, other) for kind, other in pin["arcs"]}
        clock = clock_of(port)
        if direction == "input":
            if {("setup_rising", clock), ("hold_rising", clock)} <= related:
                checks += 1
            else:
                problems.append(f"{port} has no setup and hold arcs against {clock}")
        elif ("rising_edge", clock) in related:
            outputs += 1
        else:
            problems.append(f"{port} has no clock-to-output arc from {clock}")
    summary = (f"{len(pins)} pins with capacitance {'on all' if not missing_cap else 'missing'}, "
               f"setup and hold at {checks} inputs, clock-to-output at {outputs} outputs")
    return problems, summary


def offset(direction, check, block, flat):
    """Return the part of the block's slack over the flat run's that comes from their budget origins."""
    early = 0 if (direction, check) in (("input", "hold"), ("output", "setup")) else 1
    if early == 0:
        return block[0] - flat[0]
    return flat[1] - block[1]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Compare the block's timing model with flat timing, port by port")
    parser.add_argument("--model", required=True, help="folder of the model's port slack tables")
    parser.add_argument("--block", required=True, help="folder of the block session's reports")
    parser.add_argument("--flat", required=True, help="folder of the flat port slack tables")
    parser.add_argument("--libs", required=True, nargs="+", help="the model's Liberty files")
    parser.add_argument("--named", required=True, help="ports allowed a larger difference, with their reasons")
    parser.add_argument("--report", required=True, help="table to write")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        # Read every table of both checks
        tables = {}
        for check, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)):
            tables[check] = {
                "model": read_slacks(f"{args.model}/ports_{corner}.txt"),
                "block": read_slacks(f"{args.block}/top_ports_{check}_{corner}.txt"),
                "flat": read_slacks(f"{args.flat}/ports_{corner}.txt"),
                "unshared": read_slacks(f"{args.flat}/ports_unshared_{corner}.txt"),
                "block_arrivals": read_arrivals(f"{args.block}/top_arrival_{corner}.txt"),
                "flat_arrivals": read_arrivals(f"{args.flat}/arrival_{corner}.txt"),
            }
            print(f"top views: read the {check} tables at {corner}")
        allowances = read_named(args.named)
        ports = {name: entry[0] for name, entry in tables["setup"]["model"].items()}
        pathless = {name for name in ports
                    if all(table[kind].get(name, (None, None))[1] is None
                           for table in tables.values() for kind in ("model", "block", "flat", "unshared"))}

        # Check each corner's model for its clocks, arcs and capacitances
        # A port that no path reaches in any timing, such as an unread input, needs no arc.
        for lib in args.libs:
            problems, summary = check_model(lib, {name: direction for name, direction in ports.items()
                                                  if name not in pathless})
            print(f"top views: model {os.path.basename(lib)}: {summary}")
            lines.append(f"model {os.path.basename(lib)}: {summary}")
            failures += [f"{os.path.basename(lib)}: {problem}" for problem in problems]
    except CheckError as error:
        print(f"top views: FAIL, {error}")
        return 1

    # Compare every port both ways
    rows = {}
    counts = {"within": 0, "named": 0, "listed": 0, "no path": 0}
    named = []
    for check in ("setup", "hold"):
        table = tables[check]
        for port, direction in sorted(ports.items()):
            values = {}
            arrivals = {}
            for kind in ("model", "block", "flat", "unshared"):
                entry = table[kind].get(port)
                if entry is None:
                    failures.append(f"{port} is missing from the {kind} {check} table")
                    break
                values[kind] = entry[1]
                arrivals[kind] = entry[2]
            else:
                if all(value is None for value in values.values()):
                    counts["no path"] += 1
                    lines.append(f"{check} {port}: no path in any of the four timings")
                    continue
                if any(value is None for value in values.values()):
                    failures.append(f"{port} {check}: a path in some timings only")
                    continue
                clock = clock_of(port)
                difference = values["model"] - values["flat"]

                # Separate the driving cells' delays, which the chip's timer takes into the model's
                # lumped pin capacitances and the block's own timing into the routed wires behind them
                if arrivals["model"] is None or arrivals["block"] is None:
                    failures.append(f"{port} {check}: no driver delays in the model's or the block's table")
                    continue
                data = arrivals["model"][0] - arrivals["block"][0]
                clock_drive = arrivals["model"][1] - arrivals["block"][1]
                if direction == "input":
                    drive = clock_drive - data if check == "setup" else data - clock_drive
                else:
                    drive = -clock_drive if check == "setup" else clock_drive
                fidelity = values["model"] - values["block"] - drive
                shared = values["flat"] - values["unshared"]
                origin = offset(direction, check, table["block_arrivals"][clock], table["flat_arrivals"][clock])
                heads = values["block"] - values["unshared"] - origin
                key = (check, group_of(port), direction)
                row = rows.setdefault(key, {"count": 0, "difference": [], "fidelity": [], "drive": [], "shared": [],
                                            "origin": origin, "heads": []})
                row["count"] += 1
                row["difference"].append(difference)
                row["fidelity"].append(fidelity)
                row["drive"].append(drive)
                row["shared"].append(shared)
                row["heads"].append(heads)
                if abs(difference) <= TOLERANCE:
                    counts["within"] += 1
                elif abs(fidelity) <= TOLERANCE:
                    counts["named"] += 1
                    reasons = []
                    if abs(drive) >= 0.5:
                        reasons.append(f"the driving cells into the model's lumped pin capacitances {drive:+.1f} ps")
                    if abs(shared) >= 0.5:
                        reasons.append(f"the flat run's credit for the clock path shared with its reference register {-shared:+.1f} ps")
                    if abs(origin) >= 0.5:
                        reasons.append(f"its reference register {origin:+.1f} ps")
                    if abs(heads) >= 0.5:
                        reasons.append(f"the heads' views against their netlists {heads:+.1f} ps")
                    named.append((abs(difference), f"{check} {port}: model {values['model']:.2f}, flat {values['flat']:.2f} ps "
                                  f"({difference:+.2f}), model {fidelity:+.2f} ps off the block's own timing; "
                                  f"{', '.join(reasons) or 'no single part over 0.5 ps'}"))
                elif any(matches(port, pattern) and check == named_check and abs(fidelity) <= bound
                         for pattern, named_check, bound, _ in allowances):
                    counts["listed"] += 1
                    reason = next(text for pattern, named_check, bound, text in allowances
                                  if matches(port, pattern) and check == named_check)
                    named.append((abs(difference), f"{check} {port}: model {values['model']:.2f}, flat {values['flat']:.2f} ps "
                                  f"({difference:+.2f}), model {fidelity:+.2f} ps off the block's own timing after "
                                  f"the driving cells {drive:+.2f} ps; listed: {reason}"))
                else:
                    failures.append(f"{port} {check}: model {values['model']:.2f} ps, flat {values['flat']:.2f} ps, "
                                    f"block's own timing {values['block']:.2f} ps, driving cells {drive:+.2f} ps")

    # Write the summary table and every named port
    width = max(len(f"{key[1]} ({key[2]})") for key in rows) if rows else 10
    header = (f"{'check':6} {'ports':{width}} {'count':>5} {'model-flat min':>14} {'max':>7} "
              f"{'model-block':>11} {'driver':>7} {'shared credit':>13} {'origin':>7} {'heads':>7}")
    table_lines = [header, "-" * len(header)]
    for (check, group, direction), row in sorted(rows.items()):
        worst = {name: max(row[name], key=abs) for name in ("fidelity", "drive", "shared", "heads")}
        table_lines.append(f"{check:6} {group + ' (' + direction + ')':{width}} {row['count']:5d} "
                           f"{min(row['difference']):14.2f} {max(row['difference']):7.2f} {worst['fidelity']:11.2f} "
                           f"{worst['drive']:7.2f} {-worst['shared']:13.2f} {row['origin']:7.2f} {worst['heads']:7.2f}")
    named.sort(reverse=True)
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/compare_top_views.py from the model, block and flat port slack tables\n")
        handle.write("\n".join(lines + [""] + table_lines + [""]) + "\n")
        handle.write("\n".join(text for _, text in named) + "\n")
        handle.write("\n".join(f"FAIL {failure}" for failure in failures) + "\n")
    print("\n".join(table_lines))
    for _, text in named[:5]:
        print(f"top views: {text}")
    print(f"top views: every port in {args.report}")

    if failures:
        for failure in failures[:10]:
            print(f"top views: {failure}")
        print(f"top views: FAIL, {len(failures)} problems, {failures[0]}")
        return 1
    print(f"top views: PASS, {len(ports)} ports both ways: {counts['within']} checks within {TOLERANCE:g} ps of "
          f"the flat timing, {counts['named']} named with their reason (model within {TOLERANCE:g} ps of the "
          f"block's own timing), {counts['listed']} within the bounds of {args.named}, {counts['no path']} with no path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
