#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

INTERFACES = ("sample_in", "beam_out", "axi_in", "axi_out", "scan_in_clk", "scan_out_clk", "scan_in_axi", "scan_out_axi",
              "reset_clk", "reset_axi")
SIDES = ("setup", "hold")
READINGS = ("macro", "flat", "flat_project", "top")

# Paths that the SDC leaves untimed on purpose, by mode, side and interface
UNTIMED = {
    ("func", "hold", "reset_clk"): "the resets have no hold check in the functional mode",
    ("func", "hold", "reset_axi"): "the resets have no hold check in the functional mode",
}

# Differences between the macro and the flat reading that the view cannot hold
NOT_COMPARED = {
    ("func", "setup", "reset_clk"): "the reset bound ignores the clock latency, which the view's setup arc holds",
    ("func", "setup", "reset_axi"): "the reset bound ignores the clock latency, which the view's setup arc holds",
}

# The view and the netlists differ by the interpolation of the view's tables alone, seen at up to 3 ps.
TOLERANCE_PS = 5.0

# Every reading must time the same clocks. In the functional mode clk runs at the set's CLK_PERIOD_PS,
# while the shift clocks are slow and the same in every set.
CLOCKS = ("clk", "axi_aclk")
SET_CLOCK = {"func": "clk"}
PERIOD_TOLERANCE_PS = 0.001

MACRO_FIGURES = {
    "ports_missing": lambda value: value == 0,
    "pins_misplaced": lambda value: value == 0,
    "supply_pins_VDD_M9": lambda value: value > 0,
    "supply_pins_VSS_M9": lambda value: value > 0,
    **{f"obstructions_whole_M{layer}": (lambda value: value == 1) for layer in range(1, 8)},
    "obstructions_M8": lambda value: value > 0,
    "obstructions_whole_M8": lambda value: value == 0,
    "obstructions_M9": lambda value: value == 0,
}
FLAT_FIGURES = {
    "unannotated_loaded_drivers": lambda value: value == 0,
}


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    if not path.is_file():
        raise Missing(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path}:{number}: not a 'figure value' line: {line!r}")
        figures[words[0]] = words[1]
    if figures.get("complete") != "1":
        raise Missing(f"{path}: the session ended before its last figure")
    return figures


def number(figures, name, source):
    if name not in figures:
        raise Missing(f"{source}: figure {name} is missing")
    try:
        return float(figures[name])
    except ValueError:
        raise Missing(f"{source}: figure {name} is not a number: {figures[name]!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--period", type=float, required=True, help="CLK_PERIOD_PS of the set, in ps")
    for reading in READINGS:
        parser.add_argument(f"--{reading.replace('_', '-')}", type=Path, required=True, help=f"figures of the {reading} reading")
    args = parser.parse_args()

    misses = []
    lines = [f"mode {args.mode}", f"corner {args.corner}", f"clk_period_ps {args.period:.10g}"]
    try:
        figures = {}
        for reading in READINGS:
            path = getattr(args, reading)
            figures[reading] = read_figures(path)
            for key, expected in (("reading", reading), ("mode", args.mode), ("corner", args.corner)):
                if figures[reading].get(key) != expected:
                    raise Missing(f"{path}: {key} is {figures[reading].get(key)!r}, not {expected}")

        # CLOCK PERIODS
        lines.append("clock periods: " + " ".join(READINGS))
        for clock in CLOCKS:
            name = f"period_{clock}_ps"
            periods = [number(figures[reading], name, getattr(args, reading)) for reading in READINGS]
            lines.append(f"{name} " + " ".join(f"{period:.10g}" for period in periods))
            if max(periods) - min(periods) > PERIOD_TOLERANCE_PS:
                misses.append(f"the readings time {clock} at different periods: "
                              + ", ".join(f"{reading} {period:.10g} ps" for reading, period in zip(READINGS, periods)))
            if SET_CLOCK.get(args.mode) == clock:
                wrong = [reading for reading, period in zip(READINGS, periods)
                         if abs(period - args.period) > PERIOD_TOLERANCE_PS]
                if wrong:
                    misses.append(f"{', '.join(wrong)} reading: {clock} is not at the set's {args.period:.10g} ps")

        for name, good in MACRO_FIGURES.items():
            value = number(figures["macro"], name, args.macro)
            lines.append(f"macro_{name} {value:g}")
            if not good(value):
                misses.append(f"macro view: {name} is {value:g}")
        for reading in READINGS:
            untimed = number(figures[reading], "untimed_ports", getattr(args, reading))
            lines.append(f"{reading}_untimed_ports {untimed:g}")
            if untimed:
                misses.append(f"{reading} reading: {untimed:g} ports start or end no timed path")
        for name, good in FLAT_FIGURES.items():
            value = number(figures["flat"], name, args.flat)
            lines.append(f"flat_{name} {value:g}")
            if not good(value):
                misses.append(f"flat reading: {name} is {value:g}")

        # PORT SLACK
        lines.append("port slacks: " + " ".join(READINGS) + " macro-flat")
        for interface in INTERFACES:
            for side in SIDES:
                name = f"{side}_{interface}_ps"
                untimed = UNTIMED.get((args.mode, side, interface))
                values = {}
                for reading in READINGS:
                    if figures[reading].get(name) == "none" and untimed:
                        values[reading] = None
                        continue
                    if figures[reading].get(name) == "none":
                        misses.append(f"{reading} reading: no timed path for {side} of {interface}")
                        values[reading] = None
                        continue
                    values[reading] = number(figures[reading], name, getattr(args, reading))
                    if values[reading] < 0:
                        misses.append(f"{reading} reading: {side} of {interface} misses by {-values[reading]:.1f} ps")
                if untimed and any(value is not None for value in values.values()):
                    misses.append(f"{side} of {interface} is timed, where the SDC should leave it untimed")
                row = " ".join("none" if values[reading] is None else f"{values[reading]:.1f}" for reading in READINGS)
                note = untimed or ""
                if values["macro"] is not None and values["flat"] is not None:
                    difference = values["macro"] - values["flat"]
                    row += f" {difference:+.1f}"
                    reason = NOT_COMPARED.get((args.mode, side, interface))
                    if reason:
                        note = reason
                    elif abs(difference) > TOLERANCE_PS:
                        misses.append(f"{side} of {interface}: the view reads {difference:+.1f} ps from the netlists,"
                                      f" more than {TOLERANCE_PS:g} ps")
                lines.append(f"{name} {row}" + (f"  ({note})" if note else ""))
    except Missing as error:
        misses.append(str(error))

    lines += [f"MISS: {miss}" for miss in misses]
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"result {verdict}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF CHECK {args.mode} {args.corner} (CLK_PERIOD_PS {args.period:.10g}): {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
