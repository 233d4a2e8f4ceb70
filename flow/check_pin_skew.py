#!/usr/bin/env python3
"""Check the pin skew that the paths between clk and axi_aclk tolerate against the budget of the integration notes.

Reads the PIN_SKEW lines of flow/pin_skew.tcl, one log a configuration and corner. Every log must give the four
worst slacks, the two tolerances and both shifted runs, whose worst slack must come out at zero. Each tolerance
must reach the budget. Writes a table of the figures.
"""
import argparse
import re
import sys

SLACK = re.compile(r"^PIN_SKEW (\S+) ([\d.]+) (setup|hold) (\S+)->(\S+) slack (-?[\d.]+) ps from (\S+) to (\S+)$")
TOLERATED = re.compile(r"^PIN_SKEW (\S+) ([\d.]+) tolerated axi_aclk_late (-?[\d.]+) ps axi_aclk_early (-?[\d.]+) ps$")
SHIFTED = re.compile(r"^PIN_SKEW (\S+) ([\d.]+) shifted (late|early) (-?[\d.]+) ps: worst crossing slack (-?[\d.]+) ps$")
PAIRS = [("clk", "axi_aclk", "setup"), ("clk", "axi_aclk", "hold"), ("axi_aclk", "clk", "setup"),
         ("axi_aclk", "clk", "hold")]


def read_log(path):
    figures = {"slacks": {}, "shifted": {}}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("PIN_SKEW"):
                continue
            for pattern, kind in ((SLACK, "slack"), (TOLERATED, "tolerated"), (SHIFTED, "shifted")):
                match = pattern.match(line)
                if match:
                    break
            else:
                raise SystemExit(f"{path}: unparsed line: {line}")
            figures["corner"], figures["period"] = match.group(1), float(match.group(2))
            if kind == "slack":
                figures["slacks"][(match.group(4), match.group(5), match.group(3))] = (
                    float(match.group(6)), match.group(7), match.group(8))
            elif kind == "tolerated":
                figures["late"], figures["early"] = float(match.group(3)), float(match.group(4))
            else:
                figures["shifted"][match.group(3)] = float(match.group(5))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--budget", type=float, required=True, help="ps of pin skew each way")
    parser.add_argument("--report", required=True)
    parser.add_argument("logs", nargs="+", help="NAME=LOG, one a configuration and corner")
    args = parser.parse_args()

    misses, rows = [], []
    for item in args.logs:
        name, _, path = item.partition("=")
        try:
            figures = read_log(path)
        except OSError as error:
            misses.append(f"{name}: {error}")
            continue
        missing = [f"{a}->{b} {c}" for a, b, c in PAIRS if (a, b, c) not in figures["slacks"]]
        missing += [key for key in ("late", "early") if key not in figures]
        missing += [f"shifted {key}" for key in ("late", "early") if key not in figures["shifted"]]
        if missing:
            misses.append(f"{name}: no figure for {', '.join(missing)}")
            continue
        for key, value in figures["shifted"].items():
            if abs(value) > 0.5:
                misses.append(f"{name}: shifted {key} leaves {value:.1f} ps, not zero")
        for key in ("late", "early"):
            if figures[key] < args.budget:
                misses.append(f"{name}: axi_aclk {key} by {figures[key]:.1f} ps at most, budget {args.budget:.1f} ps")
        rows.append((name, figures))

    with open(args.report, "w") as report:
        report.write(f"# pin skew tolerated by the paths between clk and axi_aclk, budget {args.budget:.1f} ps each way\n")
        for name, figures in rows:
            slacks = " ".join(f"{a}->{b}_{c} {figures['slacks'][(a, b, c)][0]:.1f}" for a, b, c in PAIRS)
            report.write(f"{name} {figures['corner']} {figures['period']:.3f} ps: axi_aclk late {figures['late']:.1f} ps, "
                         f"early {figures['early']:.1f} ps; slacks {slacks}\n")
        for miss in misses:
            report.write(f"MISS {miss}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    if misses:
        print(f"PIN SKEW FAIL: {len(misses)} misses")
        return 1
    print(f"PIN SKEW PASS: {len(rows)} runs, each way at least {args.budget:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
