#!/usr/bin/env python3
# Hand-off constraints of the routed levels

import argparse
import concurrent.futures
import hashlib
import pathlib
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Write each level's constraints of one mode with fixed reference "
                                 "pins, or compare their timing with the project's constraints")
parser.add_argument("task", choices=["generate", "compare"])
parser.add_argument("--pnr", required=True, help="command that runs a timing session script")
parser.add_argument("--build", default="build", help="build folder with both routed levels")
parser.add_argument("--work", required=True, help="folder for the sessions' scripts, logs and reports")
parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
parser.add_argument("--only", help="compare one level and mode, as LEVEL:MODE")
parser.add_argument("--handoff-sdc", help="compare this file in place of the level's generated ones (with --only); "
                    "%%CORNER%% in the name stands for SS or FF")
args = parser.parse_args()

HEAD, TOP = "pg_head", "miyakodori_pg"
MODES = ["func", "shift"]
CHECK_CORNERS = ["SS", "FF"]
ALL_CORNERS = ["SS", "TT", "FF"]
TOLERANCE = 0.5
SESSION = pathlib.Path(__file__).resolve().parent / "sdc_session.tcl"
build = pathlib.Path(args.build)
work = pathlib.Path(args.work).resolve()


class Stop(Exception):
    pass


def say(text):
    print(f"handoff sdc: {text}", flush=True)


def level_views(level):
    final = build / level / "final"
    if level == HEAD:
        macro_libs = [build / "platform" / "lib" / "fakeram7_256x32.lib"]
    else:
        macro_libs = [build / HEAD / "abstract" / f"{HEAD}_%CORNER%.lib"]
    return {
        "netlist": final / f"{level}.v",
        "spef": final / f"{level}.spef",
        "macro_libs": macro_libs,
        "sdc": pathlib.Path("constraints") / f"{level}.sdc",
        "handoff": build / level / "handoff",
    }


# Run timing sessions, a few at a time
def run_session(name, level, mode, corner, task, sdc):
    views = level_views(level)
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    report = folder / "report.txt"
    report.unlink(missing_ok=True)
    for path in [views["netlist"], views["spef"], sdc] + [
            pathlib.Path(str(lib).replace("%CORNER%", corner)) for lib in views["macro_libs"]]:
        if not path.is_file():
            return name, f"missing {path}", None
    environment = {
        "SESSION_DESIGN": level, "SESSION_CORNER": corner, "SESSION_MODE": mode, "SESSION_TASK": task,
        "SESSION_NETLIST": str(views["netlist"].resolve()), "SESSION_SPEF": str(views["spef"].resolve()),
        "SESSION_MACRO_LIBS": " ".join(str(lib.resolve()) for lib in views["macro_libs"]),
        "SESSION_SDC": str(pathlib.Path(sdc).resolve()), "SESSION_OUT": str(report),
    }
    command = " ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items())
    command += f" {args.pnr} -exit {shlex.quote(str(SESSION))}"
    (folder / "command.sh").write_text(command + "\n")
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    log_text = (folder / "session.log").read_text(errors="replace")
    if status != 0 or "sdc session: done" not in log_text:
        tail = " | ".join(log_text.strip().splitlines()[-3:])
        return name, f"session failed (exit {status}) after {seconds:.0f} s: {tail}", None
    lines = report.read_text().splitlines() if report.is_file() else []
    if not lines or lines[-1] != "end":
        return name, "report cut short", None
    return name, None, (lines[:-1], seconds)


def run_all(sessions):
    results = {}
    failures = []
    say(f"{len(sessions)} sessions, {args.jobs} at a time, logs in {work}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, error, result = future.result()
            if error:
                say(f"{name}: {error}")
                failures.append(f"{name}: {error}")
            else:
                say(f"{name}: done in {result[1]:.0f} s")
                results[name] = result[0]
    return results, failures


# Read the clock arrivals of one session
def read_arrivals(name, lines):
    clocks = {}
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "clock" and words[2] == "mean" and words[4] == "chosen":
            clocks[words[1]] = {"mean": float(words[3]), "chosen": words[5], "pins": {}}
        elif len(words) == 5 and words[0] == "pin" and words[1] in clocks:
            clocks[words[1]]["pins"][words[2]] = (float(words[3]), float(words[4]))
        else:
            raise Stop(f"{name}: unparsed line '{line}'")
    for clock, found in clocks.items():
        if found["chosen"] not in found["pins"]:
            raise Stop(f"{name}: the picked register {found['chosen']} of {clock} is not among the registers read")
        mean = sum((early + late) / 2 for early, late in found["pins"].values()) / len(found["pins"])
        if abs(mean - found["mean"]) > 0.001:
            raise Stop(f"{name}: mean arrival of {clock} {mean:.3f} ps, the SDC's {found['mean']:.3f} ps")
    return clocks


# Fix the mode in the project's constraints
def fixed_mode(text, mode, source):
    block = re.compile(r"# Mode, from SIGNOFF_MODE\n.*?\nif \{\$mode ni \{func shift\}\} \{\n.*?\n\}\n\n", re.S)
    text, count = block.subn("", text, count=1)
    if count != 1:
        raise Stop(f"{source}: no mode block from SIGNOFF_MODE")
    start = re.compile(r'^( *)if \{\$mode eq "(func|shift)"\} \{\n', re.M)
    while True:
        match = start.search(text)
        if not match:
            break
        bodies = []
        position = match.end() - 2
        while True:
            depth = 0
            for index in range(position, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise Stop(f"{source}: unbalanced braces after line {text.count(chr(10), 0, match.start()) + 1}")
            bodies.append(text[position + 1:index])
            if text.startswith(" else {", index + 1):
                position = index + len(" else {")
                continue
            break
        end = text.index("\n", index) + 1
        taken = bodies[0] if match.group(2) == mode else (bodies[1] if len(bodies) > 1 else "")
        indent = match.group(1)
        kept = []
        for line in taken.strip("\n").splitlines():
            if line.strip():
                if not line.startswith(indent + "    "):
                    raise Stop(f"{source}: unexpected indent in '{line}'")
                line = indent + line[len(indent) + 4:]
            kept.append(line)
        replacement = "\n".join(kept) + "\n" if kept else ""
        if not replacement and text[end:end + 1] == "\n" and text[match.start() - 1:match.start()] == "\n" \
                and text[match.start() - 2:match.start()] == "\n\n":
            end += 1
        text = text[:match.start()] + replacement + text[end:]
    return text


def handoff_text(level, mode, corner, references, header):
    source = level_views(level)["sdc"]
    text = source.read_text()
    title, _, body = text.partition("\n")
    body = fixed_mode(body, mode, source).lstrip("\n")
    procedures = "source /opt/signoff/sdc.tcl\n\n"
    if body.count(procedures) != 1:
        raise Stop(f"{source}: /opt/signoff/sdc.tcl is not sourced exactly once")
    body = body.replace(procedures, "")
    for clock, pin in references.items():
        call = f"[at_mean_arrival {clock}]"
        if call not in body:
            raise Stop(f"{source}: no {call}")
        body = body.replace(call, f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
    for word in ["at_mean_arrival", "mean_clock_arrival", "$mode", "SIGNOFF_MODE", "/opt/"]:
        if word in body:
            raise Stop(f"{source}: '{word}' is left in the {mode} mode's text")
    body = body.rstrip("\n") + "\n\n# Clocks through the routed trees, from which the reference pins take their arrival\n" \
        "set_propagated_clock [all_clocks]\n"
    mode_name = {"func": "functional", "shift": "shift"}[mode]
    return f"{title}, {mode_name} mode at {corner}, for the routed layout\n#\n" + header + "\n" + body


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def generate():
    sessions = []
    for level in [HEAD, TOP]:
        views = level_views(level)
        for mode in MODES:
            for corner in ALL_CORNERS:
                sessions.append((f"arrivals/{level}/{mode}/{corner}", level, mode, corner, "arrivals", views["sdc"]))
    results, failures = run_all(sessions)
    if failures:
        raise Stop(f"{len(failures)} sessions failed, first {failures[0]}")

    for level in [HEAD, TOP]:
        views = level_views(level)
        views["handoff"].mkdir(parents=True, exist_ok=True)
        spef_sum = checksum(views["spef"])
        for mode in MODES:
            for corner in ALL_CORNERS:
                name = f"arrivals/{level}/{mode}/{corner}"
                clocks = read_arrivals(name, results[name])
                references = {clock: found["chosen"] for clock, found in clocks.items()}
                lines = [
                    f"# Generated by scripts/handoff_sdc.py (make handoff-sdc), do not edit. Source: constraints/{level}.sdc",
                    f"# with the mode fixed to {mode}, for the {corner} corner, and the sign-off procedures that it sources",
                    "# replaced by fixed reference pins.",
                    f"# Layout: {views['netlist']} and {views['spef']} (SHA-256 {spef_sum}...),",
                    f"# timed at {corner} with " + ", ".join(str(lib).replace("%CORNER%", corner) for lib in views["macro_libs"])
                    + " and the kit's cells.",
                    "#",
                    "# The port budgets count from the clock arrival at one reference register. The project's SDC picks it in",
                    "# each timing session, one corner at a time, as the rising-edge register (macros and clock gates left out)",
                    "# whose arrival, midway between early and late, lies nearest the mean of them all. The pick differs from",
                    f"# corner to corner, so each corner has a file of its own. This file names the pick of a session at {corner}",
                    "# on the netlist and parasitics above. Read it with the libraries of that corner alone.",
                    "#",
                    "# Clock        Mean (ps)  Pick early/late (ps)  Picked register",
                ]
                for clock, found in clocks.items():
                    early, late = found["pins"][found["chosen"]]
                    lines.append(f"# {clock:<11} {found['mean']:9.3f}  {early:9.3f}/{late:9.3f}  {found['chosen']}")
                    say(f"{level} {mode} {corner}: {clock} reference {found['chosen']}, mean {found['mean']:.3f} ps")
                out = views["handoff"] / f"{level}_{mode}_{corner}.sdc"
                out.write_text(handoff_text(level, mode, corner, references, "\n".join(lines) + "\n"))
                say(f"wrote {out}")


# Read the slacks of one session
def read_slacks(name, lines):
    found = {"worst": {}, "ports": {}}
    number = r"(-?[0-9]+\.[0-9]+|none)"
    for line in lines:
        worst = re.fullmatch(r"worst (setup|hold) (-?[0-9]+\.[0-9]+)", line)
        port = re.fullmatch(r"port (\S+) (input|output) " + number + " " + number, line)
        if worst:
            found["worst"][worst.group(1)] = float(worst.group(2))
        elif port:
            found["ports"][(port.group(1), port.group(2))] = (port.group(3), port.group(4))
        else:
            raise Stop(f"{name}: unparsed line '{line}'")
    if set(found["worst"]) != {"setup", "hold"} or not found["ports"]:
        raise Stop(f"{name}: no worst slack or no ports in the report")
    return found


def compare():
    pairs = []
    for level in [HEAD, TOP]:
        for mode in MODES:
            if args.only and args.only != f"{level}:{mode}":
                continue
            handoff = str(level_views(level)["handoff"] / f"{level}_{mode}_%CORNER%.sdc")
            if args.handoff_sdc:
                handoff = args.handoff_sdc
            pairs.append((level, mode, handoff))
    if not pairs:
        raise Stop(f"no level and mode match {args.only}")
    if args.handoff_sdc and len(pairs) != 1:
        raise Stop("--handoff-sdc needs --only")

    sessions = []
    for level, mode, handoff in pairs:
        for corner in CHECK_CORNERS:
            sessions.append((f"slack/{level}/{mode}/{corner}/handoff", level, mode, corner, "slack",
                             pathlib.Path(handoff.replace("%CORNER%", corner))))
            sessions.append((f"slack/{level}/{mode}/{corner}/project", level, mode, corner, "slack",
                             level_views(level)["sdc"]))
    results, failures = run_all(sessions)

    rows = []
    misses = []
    largest = (0.0, "no port")
    figures = 0
    for level, mode, handoff in pairs:
        say(f"{level} {mode}: hand-off constraints {handoff}")
        for corner in CHECK_CORNERS:
            names = [f"slack/{level}/{mode}/{corner}/{side}" for side in ("handoff", "project")]
            if any(name not in results for name in names):
                failures.append(f"{level} {mode} {corner}: no report to compare")
                continue
            try:
                ours, theirs = (read_slacks(name, results[name]) for name in names)
            except Stop as error:
                failures.append(str(error))
                continue
            where = f"{level} {mode} {corner}"
            for check in ("setup", "hold"):
                figures += 1
                difference = abs(ours["worst"][check] - theirs["worst"][check])
                if difference > TOLERANCE:
                    misses.append((difference, f"{where} worst {check}"))
            port_largest = (0.0, "no port")
            for port in sorted(set(ours["ports"]) | set(theirs["ports"])):
                if port not in ours["ports"] or port not in theirs["ports"]:
                    failures.append(f"{where}: port {port[0]} is in one report only")
                    continue
                for index, check in enumerate(("setup", "hold")):
                    figures += 1
                    mine, other = ours["ports"][port][index], theirs["ports"][port][index]
                    label = f"{where} port {port[0]} {port[1]} {check}"
                    if (mine == "none") != (other == "none"):
                        failures.append(f"{label}: timed in one report only")
                        continue
                    if mine == "none":
                        continue
                    difference = abs(float(mine) - float(other))
                    if difference > TOLERANCE:
                        misses.append((difference, label))
                    if difference >= port_largest[0]:
                        port_largest = (difference, f"{port[0]} {port[1]} {check}")
                    if difference >= largest[0]:
                        largest = (difference, label)
            line = (f"{level:<14} {mode:<5} {corner}  setup {ours['worst']['setup']:8.3f} {theirs['worst']['setup']:8.3f}"
                    f"  hold {ours['worst']['hold']:8.3f} {theirs['worst']['hold']:8.3f}  {len(ours['ports']):4d} ports,"
                    f" largest difference {port_largest[0]:.3f} ps at {port_largest[1]}")
            rows.append(line)
            say(line)

    table = work / "comparison.txt"
    table.write_text("level          mode  corner  setup hand-off project  hold hand-off project  ports\n"
                     + "\n".join(rows) + "\n" + "\n".join(f"{d:.3f} ps {label}" for d, label in sorted(misses, reverse=True))
                     + "\n")
    if failures or misses:
        for text in failures[:10]:
            say(f"error: {text}")
        for difference, label in sorted(misses, reverse=True)[:10]:
            say(f"differs by {difference:.3f} ps: {label}")
        worst = sorted(misses, reverse=True)[0] if misses else None
        summary = f"{len(misses)} of {figures} figures differ by more than {TOLERANCE} ps"
        if worst:
            summary += f", largest {worst[0]:.3f} ps at {worst[1]}"
        if failures:
            summary += f", {len(failures)} errors, first {failures[0]}"
        say(f"FAIL, {summary}")
        return 1
    say(f"PASS, {figures} figures in {len(rows)} comparisons within {TOLERANCE} ps, "
        f"largest port difference {largest[0]:.3f} ps at {largest[1]}")
    return 0


try:
    if args.task == "generate":
        generate()
        status = 0
    else:
        status = compare()
except Stop as error:
    say(f"FAIL, {error}")
    status = 1
sys.exit(status)
