#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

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
        out("unannotated_drivers", int(number(figures, "unannotated_drivers")))
        loaded = int(number(figures, "unannotated_loaded_drivers"))
        out("unannotated_loaded_drivers", loaded, "drivers with loads but no parasitics" if loaded else None)
        partial = int(number(figures, "partially_annotated_drivers"))
        out("partially_annotated_drivers", partial, "parasitics that miss pins of the netlist" if partial else None)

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
