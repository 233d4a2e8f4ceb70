#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEPT = ("create_clock", "set_case_analysis", "set_clock_uncertainty", "set_load", "set_max_delay",
        "set_false_path", "set_driving_cell")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+)( -max| -min)? (\[expr \{[^{}\[\]]+\}\]|\S+) (.+)$")
EXPRESSION = re.compile(r"^\[expr \{([^{}\[\]]+)\}\]$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
PORT_LIST = re.compile(r"^set \w+ \[(get_ports|concat) .*\]$")
SOURCE_LOCAL = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
PERIOD_FILE = "period.sdc"
SIGNOFF_HELPER = "source /opt/signoff/sdc.tcl"
HEADING = re.compile(r"^# [A-Z][A-Z0-9\-]*( [A-Z0-9\-]+)*( \(.*\))?$")
VIEW_GUARD = re.compile(r"^if \{!\(\[info exists ::timing_views\] && \$::timing_views\)\} \{$")


class Unknown(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Unknown(f"{path}: unreadable line: {line!r}")
        arrivals[words[0]] = words[1]
    for key in ("corner",):
        if key not in arrivals:
            raise Unknown(f"{path}: no {key}")
    return arrivals


def delay_lines(command, clock, side, value, target):
    """The budget against the port register's arrival, late for setup and early for hold."""
    expression = EXPRESSION.match(value)
    if expression:
        value = f"({expression.group(1).strip()})"
    else:
        float(value)
    sides = [side.strip()] if side else ["-max", "-min"]
    lines = []
    for option in sides:
        if command == "set_input_delay":
            arrival = f"${clock}_late" if option == "-max" else f"${clock}_early"
            lines.append(f"{command} -clock {clock} {option} [expr {{{arrival} + {value}}}] {target}")
        else:
            arrival = f"${clock}_early" if option == "-max" else f"${clock}_late"
            lines.append(f"{command} -clock {clock} {option} [expr {{{value} - {arrival}}}] {target}")
    return lines


def period_note(period):
    return f"# Periods for CLK_PERIOD_PS = {period} ps"


def period_variables(path, period):
    """The variables that the period file sets for CLK_PERIOD_PS = period, evaluated by Tcl."""
    script = (f"set ::CLK_PERIOD_PS {{{period}}}\n"
              "proc report {before path} {\n"
              "    uplevel #0 [list source $path]\n"
              "    foreach name [info globals] { if {$name ni $before} { puts \"$name [set ::$name]\" } }\n"
              "}\n"
              f"report [info globals] {{{path}}}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        result = subprocess.run(["tclsh", file.name], capture_output=True, text=True)
    if result.returncode:
        raise Unknown(f"{path} fails for CLK_PERIOD_PS {period}: {result.stderr.strip()}")
    variables = [line.split() for line in result.stdout.splitlines()]
    if not variables or any(len(words) != 2 for words in variables):
        raise Unknown(f"{path} sets no plain variables: {result.stdout!r}")
    for name, value in variables:
        float(value)
    return [f"set {name} {value}" for name, value in sorted(variables)]


def convert(path, arrivals, period, clean, derates, edges):
    """Appends the statements of one SDC file to clean and derates; comments go with the next statement."""
    comments = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            if comments and comments[-1] != "":
                comments.append("")
            continue
        if line.startswith("#"):
            comments.append(line)
            continue

        # CONTINUED LINES
        while line.endswith("\\"):
            line = line[:-1] + " " + lines[index].strip()
            index += 1

        heading = [comment for comment in comments if HEADING.match(comment)]
        notes = [comment for comment in comments if comment not in heading]
        comments = []

        source = SOURCE_LOCAL.match(line)
        if source and source.group(1) == PERIOD_FILE:
            if period is None:
                raise Unknown(f"{path} reads the clock period, and no --period was given")
            clean.extend(heading + notes)
            clean.append(period_note(period))
            clean.extend(period_variables(Path(path).parent / PERIOD_FILE, period))
            continue
        if source:
            clean.extend(heading + notes)
            convert(Path(path).parent / source.group(1), arrivals, period, clean, derates, edges)
            continue
        if line == SIGNOFF_HELPER:
            clean.extend(heading)
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            variable, clock = arrival.groups()
            for key in (f"late_{clock}", f"early_{clock}"):
                if key not in arrivals:
                    raise Unknown(f"no {key} in the arrivals")
            edges[variable] = clock
            clean.extend(heading)
            clean.append(f"set {clock}_late {arrivals['late_' + clock]}")
            clean.append(f"set {clock}_early {arrivals['early_' + clock]}")
            continue
        delay = DELAY.match(line)
        if delay:
            command, variable, side, value, target = delay.groups()
            if variable not in edges:
                raise Unknown(f"{path}: ${variable} is no clock arrival: {line}")
            clean.extend(heading + notes)
            clean.extend(delay_lines(command, edges[variable], side, value, target))
            continue
        if VIEW_GUARD.match(line):
            body = []
            while index < len(lines) and lines[index].strip() != "}":
                body.append(lines[index].strip())
                index += 1
            index += 1
            if len(body) != 1 or not body[0].startswith("set_driving_cell "):
                raise Unknown(f"{path}: the timing-view guard holds more than a driving cell: {body}")
            clean.extend(heading)
            clean.append(body[0])
            continue
        if line.startswith("set_timing_derate"):
            derates.extend(heading + notes)
            derates.append(line)
            continue
        if line.startswith(KEPT) or PORT_LIST.match(line):
            clean.extend(heading + notes)
            clean.append(line)
            continue
        raise Unknown(f"{path}: no rule for: {line}")


def tidy(lines):
    """Blank lines between groups, none doubled or trailing."""
    result = []
    for line in lines:
        if line == "" and (not result or result[-1] == ""):
            continue
        if HEADING.match(line) and result and result[-1] != "":
            result.append("")
        result.append(line)
    while result and result[-1] == "":
        result.pop()
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's SDC under constraints/")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the final layout at one corner")
    parser.add_argument("--period", help="CLK_PERIOD_PS, the clk period in ps that the file is written for")
    parser.add_argument("--out", required=True)
    parser.add_argument("--derates", help="file for the on-chip variation of the subsystem's own cells")
    parser.add_argument("--view-derates", help="file for the derates of the subsystem's timing view as one cell")
    parser.add_argument("--view-cell", help="name of that cell")
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        clean, derates, edges = [], [], {}
        convert(Path(args.sdc), arrivals, args.period, clean, derates, edges)
    except (Unknown, OSError, ValueError) as error:
        print(f"HANDOFF SDC FAIL: {error}")
        return 1
    if not edges:
        print(f"HANDOFF SDC FAIL: {args.sdc} sets no port budget against a clock arrival")
        return 1

    corner = arrivals["corner"]
    header = [
        f"# Written by flow/handoff_sdc.py from {args.sdc} and the final layout's clock arrivals at {corner}"
        + (f", with CLK_PERIOD_PS = {args.period} ps." if period_note(args.period) in clean else "."),
        "",
        f"# CLOCK ARRIVAL AT THE PORT REGISTERS ({corner})",
        "# Budgets count from the clock's arrival at the register nearest the mean arrival, late for setup",
        "# and early for hold, as sign-off reads it. The registers are:",
    ] + [f"#   {clock}: {arrivals['reference_' + clock]}" for clock in sorted(set(edges.values()))]
    body = [line for line in clean]
    arrival_lines = [line for line in body if re.match(r"^set \w+_(late|early) ", line)]
    body = [line for line in body if line not in arrival_lines]
    Path(args.out).write_text(tidy(header + arrival_lines + [""] + body))
    print(f"HANDOFF SDC {args.out}: {len(edges)} clock arrivals at {corner}")

    if args.derates:
        if not derates:
            print(f"HANDOFF SDC FAIL: {args.sdc} sets no derates")
            return 1
        Path(args.derates).write_text(tidy([f"# Written by flow/handoff_sdc.py from {args.sdc}.", ""] + derates))

    if args.view_derates:
        view = view_derates(derates, args.view_cell)
        if len(view) != 2:
            print(f"HANDOFF SDC FAIL: {args.sdc} has no early and late cell derate for all cells")
            return 1
        Path(args.view_derates).write_text(tidy([
            f"# Written by flow/handoff_sdc.py from {args.sdc}.",
            "",
            "# ON-CHIP VARIATION OF THE TIMING VIEW",
            "# The view's setup and hold arcs hold the subsystem's derates, but its clock-to-output arcs are",
            "# nominal delays, so the view's cell takes the derates of the subsystem's cells in the chip's session.",
        ] + view))
    return 0


def view_derates(derates, cell):
    """The early and late cell derates that apply to every cell, applied to the view's cell alone."""
    found = []
    for line in derates:
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-cell_delay" in words and len(words) == 4 and cell:
            found.append(f"{line} [get_lib_cells */{cell}]")
    return found


if __name__ == "__main__":
    sys.exit(main())
