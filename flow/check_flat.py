#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

SPARE = re.compile(r"(^|/)spare_\d+_\d+_[a-z0-9]+_\d+/[^/]+$")
CLASSES = ("spare", "tie", "port", "other")
SHOWN_MAX = 20
ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$")
SIDES = {"setup": "max_delay/setup", "hold": "min_delay/hold"}


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path}:{number}: not a 'figure value' line: {line!r}")
        figures[words[0]] = words[1]
    return figures


def number(figures, name):
    if name not in figures:
        raise Missing(f"figure {name} is missing")
    try:
        return float(figures[name])
    except ValueError:
        raise Missing(f"figure {name} is not a number: {figures[name]!r}") from None


# Spare cells by their names from the spare stage, ties by master
def driver_class(driver, master):
    if master == "port":
        return "port"
    if SPARE.search(driver):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "other"


# Unannotated drivers as the timing session listed them, with the number of loads of each
def read_unannotated(path, count):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["driver", "master", "net", "loads", "first_load"]:
        raise Missing(f"{path}: no header")
    drivers = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[3].isdigit():
            raise Missing(f"{path}:{number}: unparsed line {line!r}")
        drivers.append((fields[0], fields[1], fields[2], int(fields[3]), fields[4]))
    if len(drivers) != count:
        raise Missing(f"{path}: {len(drivers)} drivers listed, the timer counted {count}")
    return drivers


# Names of the nets that a SPEF gives parasitics, through its name map
def spef_nets(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    names = {}
    nets = set()
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                key = line.split()[1]
                nets.add(names.get(key, key))
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) != 2:
                    raise Missing(f"{path}: unparsed name map line {line.strip()!r}")
                names[words[0]] = words[1]
            elif line.strip():
                section = None
    if not nets:
        raise Missing(f"{path}: no *D_NET section")
    return nets


# Signal nets of two pins or more, as the extraction listed them from the layout
def layout_nets(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    nets = path.read_text().split()
    if not nets:
        raise Missing(f"{path} lists no net")
    return nets


def listed(items):
    more = f" and {len(items) - SHOWN_MAX} more" if len(items) > SHOWN_MAX else ""
    return ", ".join(items[:SHOWN_MAX]) + more


# Endpoint slacks of one report_checks -format end
def read_paths(path, side, group):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    if lines == ["No paths found."]:
        return []
    if not lines or lines[0] != f"{SIDES[side]} group {group}":
        raise Missing(f"{path}: no header for group {group}")
    slacks = []
    for line in lines[1:]:
        if line.strip().startswith(("Required", "Endpoint", "---")):
            continue
        match = ROW.match(line)
        if not match:
            raise Missing(f"{path}: unparsed line {line!r}")
        slack = float(match.group(4))
        if (slack < 0) != (match.group(5) == "VIOLATED"):
            raise Missing(f"{path}: slack and verdict disagree in {line!r}")
        slacks.append(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Checks the figures of a flat timing run across both levels.")
    parser.add_argument("--figures", type=pathlib.Path, required=True, help="figures written by the flat timing session")
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="folder of the session's slack reports")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="report to write")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clocks", required=True, help="clocks that must be found, separated by commas")
    parser.add_argument("--port-levels", required=True,
                        help="CLOCK:LEVEL pairs whose port registers must be found, separated by commas")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=PATH",
                        help="SPEF that the session read for a level, whose nets the extraction listed in LEVEL.nets")
    parser.add_argument("--insertion-max", type=float, default=650.0, help="ps")
    parser.add_argument("--skew-max", type=float, default=120.0, help="ps")
    parser.add_argument("--port-spread-max", type=float, default=25.0, help="ps")
    options = parser.parse_args()

    figures = {}
    lines = []
    misses = []

    def out(name, value, miss=None):
        lines.append(f"{name} {value}")
        if miss:
            misses.append(f"{name} {value}: {miss}")

    try:
        figures = read_figures(options.figures)
        if figures.get("corner") != options.corner:
            raise Missing(f"figures are of corner {figures.get('corner')}, not {options.corner}")
        out("corner", options.corner)

        # ANNOTATION
        # Drivers without loads are counted by class, and every one with a load is a miss.
        total = int(number(figures, "unannotated_drivers"))
        drivers = read_unannotated(options.reports / "unannotated.tsv", total)
        out("unannotated_drivers", total)
        unloaded = [driver for driver in drivers if driver[3] == 0]
        loaded = [driver for driver in drivers if driver[3] > 0]
        out("unannotated_unloaded_drivers", len(unloaded))
        out("unannotated_unloaded_without_net", sum(1 for driver in unloaded if driver[2] == "-"))
        masters = collections.Counter((driver_class(name, master), master) for name, master, *_ in unloaded)
        for kind in CLASSES:
            out(f"unannotated_unloaded_{kind}", sum(count for (group, _), count in masters.items() if group == kind))
            if kind != "port":
                for (group, master), count in sorted(masters.items()):
                    if group == kind:
                        out(f"unannotated_unloaded_{kind}_{master}", count)
        shown = listed([f"{name} ({master}) on {net}, {loads} loads from {first}"
                        for name, master, net, loads, first in loaded])
        out("unannotated_loaded_drivers", len(loaded),
            f"drivers with loads but no parasitics: {shown}" if loaded else None)
        partial = int(number(figures, "partially_annotated_drivers"))
        out("partially_annotated_drivers", partial, "parasitics that miss pins of the netlist" if partial else None)

        # A net that crosses into a partition keeps the parasitics of the other level when its own are
        # missing, and the timer then counts its driver as annotated, so every SPEF is held to its layout too.
        if not options.spef:
            raise Missing("no --spef given")
        for pair in options.spef:
            level, _, path = pair.partition("=")
            read = spef_nets(pathlib.Path(path))
            missing = [net for net in layout_nets(options.reports / f"{level}.nets") if net not in read]
            out(f"spef_missing_nets_{level}", len(missing),
                f"nets of the layout without parasitics: {listed(missing)}" if missing else None)

        # SLACK
        groups = figures.get("path_groups", "").split(",")
        for clock in options.clocks.split(","):
            for group in (clock, f"inputs_{clock}", f"outputs_{clock}"):
                if group not in groups:
                    raise Missing(f"path group {group} was not timed")
        for side in SIDES:
            for group in groups:
                worst = read_paths(options.reports / f"{side}.{group}.worst.rpt", side, group)
                if len(worst) != 1:
                    raise Missing(f"{side} of group {group}: {len(worst)} worst paths, one expected")
                failing = read_paths(options.reports / f"{side}.{group}.failing.rpt", side, group)
                if (worst[0] < 0) != bool(failing):
                    raise Missing(f"{side} of group {group}: worst slack {worst[0]} but {len(failing)} failing endpoints")
                out(f"{side}_wns_{group}_ps", f"{worst[0]:.1f}", "negative" if worst[0] < 0 else None)
                out(f"{side}_tns_{group}_ps", f"{sum(failing):.1f}")
                out(f"{side}_failing_endpoints_{group}", len(failing))
            for total in (f"{side}_wns_ps", f"{side}_tns_ps"):
                value = number(figures, total)
                out(total, f"{value:.1f}", "negative" if value < 0 else None)

        # CLOCK TREE
        for clock in options.clocks.split(","):
            flops = int(number(figures, f"flops_{clock}"))
            if flops == 0:
                raise Missing(f"{clock} reaches no flop")
            out(f"flops_{clock}", flops)
            out(f"memories_{clock}", int(number(figures, f"memories_{clock}")))
            out(f"insertion_{clock}_min_ps", f"{number(figures, f'insertion_{clock}_min_ps'):.1f}")
            value = number(figures, f"insertion_{clock}_max_ps")
            out(f"insertion_{clock}_max_ps", f"{value:.1f}",
                f"above {options.insertion_max:g}" if value > options.insertion_max else None)
            out(f"insertion_{clock}_mean_ps", f"{number(figures, f'insertion_{clock}_mean_ps'):.1f}")
            value = number(figures, f"skew_{clock}_ps")
            out(f"skew_{clock}_ps", f"{value:.1f}", f"above {options.skew_max:g}" if value > options.skew_max else None)

        # PORT REGISTERS
        for pair in options.port_levels.split(","):
            clock, level = pair.split(":")
            count = int(number(figures, f"port_registers_{clock}_{level}"))
            if count == 0:
                raise Missing(f"no port registers of {level} on {clock}")
            out(f"mean_{clock}_{level}_ps", f"{number(figures, f'mean_{clock}_{level}_ps'):.1f}")
            out(f"port_registers_{clock}_{level}", count)
            value = number(figures, f"port_spread_{clock}_{level}_ps")
            out(f"port_spread_{clock}_{level}_ps", f"{value:.1f}",
                f"above {options.port_spread_max:g}" if value > options.port_spread_max else None)
    except (Missing, OSError) as error:
        lines.append("result ERROR")
        options.report.write_text("\n".join(lines) + "\n")
        print(f"FLAT {options.corner} ERROR: {error}")
        return 2

    lines.append(f"misses {len(misses)}")
    lines.append(f"result {'FAIL' if misses else 'PASS'}")
    options.report.write_text("\n".join(lines) + "\n")
    for miss in misses:
        print(f"FLAT {options.corner} MISS: {miss}")
    print(f"FLAT {options.corner} {'FAIL' if misses else 'PASS'}: {len(misses)} misses, report {options.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
