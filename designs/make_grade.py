#!/usr/bin/env python3
"""Writes the design description of a level at the 1.5 GHz grade (release 1.2) from the level's own.

The grade's description differs from the level's only in its clocks: clk at the grade's period and axi_aclk at
exactly twice it, both as period and target. Everything else (files, bench, its runs) is copied, so the two
cannot drift apart. With --check it writes nothing and fails when the committed file differs from what it would write.
"""
import argparse
import json
import sys

GRADE_CLK_PS = 666.667          # 1.5 GHz; axi_aclk is exactly twice it (1,333.334 ps)


def grade(description, clk_ps):
    out = dict(description)
    periods = {"clk": clk_ps / 1000.0, "axi_aclk": 2.0 * clk_ps / 1000.0}
    clocks = []
    for clock in description["clocks"]:
        if clock["port"] not in periods:
            raise SystemExit(f"make_grade: no grade period for clock {clock['port']}")
        period = round(periods[clock["port"]], 6)
        clocks.append(dict(clock, period_ns=period, target_ns=period))
    out["clocks"] = clocks
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clk-ps", type=float, default=GRADE_CLK_PS)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as stream:
        text = json.dumps(grade(json.load(stream), args.clk_ps), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as stream:
                committed = stream.read()
        except OSError as error:
            print(f"GRADE DESIGN FAIL: {args.out}: {error}")
            return 1
        if committed != text:
            print(f"GRADE DESIGN FAIL: {args.out} differs from what {args.base} gives; run make grade-designs")
            return 1
        print(f"GRADE DESIGN PASS: {args.out}")
        return 0
    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
