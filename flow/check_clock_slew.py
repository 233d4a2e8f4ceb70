#!/usr/bin/env python3
import argparse
import sys

KINDS = ("register", "memory", "block")


class FiguresError(Exception):
    pass


def read_figures(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FiguresError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != f"corner {corner}":
        raise FiguresError(f"{path} does not begin with 'corner {corner}'")
    if lines[-1] != "complete":
        raise FiguresError(f"{path} ends before its last figure, so the session did not finish")

    bound = None
    counts = {}
    pins = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        try:
            if fields[0] == "bound_ps" and len(fields) == 2:
                bound = float(fields[1])
            elif fields[0] == "clock" and len(fields) == 3:
                counts[fields[1]] = int(fields[2])
                pins[fields[1]] = []
            elif fields[0] == "pin" and len(fields) == 5 and fields[2] in KINDS:
                pins[fields[1]].append((fields[2], float(fields[3]), fields[4]))
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError):
            raise FiguresError(f"{path}:{number}: cannot read '{line}'")
    if bound is None:
        raise FiguresError(f"{path} gives no bound")
    if not counts:
        raise FiguresError(f"{path} lists no clock")
    for clock, count in counts.items():
        if len(pins[clock]) != count:
            raise FiguresError(f"{path}: clock {clock} lists {len(pins[clock])} pins of {count}")
        if not any(kind == "register" for kind, _, _ in pins[clock]):
            raise FiguresError(f"{path}: clock {clock} reaches no register")
    return bound, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--judged-corner", default="TT")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    misses = []
    rows = []
    worst_judged = {}
    bounds = set()
    corners = []
    for item in args.figures:
        corner, _, path = item.partition("=")
        corners.append(corner)
        try:
            bound, pins = read_figures(path, corner)
        except FiguresError as error:
            misses.append(f"corner {corner}: {error}")
            continue
        bounds.add(bound)
        for clock, clock_pins in pins.items():
            for kind in KINDS:
                figures = [pin for pin in clock_pins if pin[0] == kind]
                if not figures:
                    continue
                _, slew, name = max(figures, key=lambda pin: pin[1])
                over = [pin for pin in figures if pin[1] > bound]
                if corner == args.judged_corner and kind == "register":
                    result = "fail" if over else "pass"
                    worst_judged[clock] = slew
                    for _, pin_slew, pin_name in sorted(over, key=lambda pin: -pin[1]):
                        misses.append(f"{corner} {clock}: {pin_slew:.1f} ps at {pin_name}, "
                                      f"above {bound:g} ps")
                else:
                    result = f"not judged, {len(over)} above" if over else "not judged"
                rows.append((corner, clock, kind, len(figures), slew, name, result))

    if args.judged_corner not in corners:
        misses.append(f"no figures of the judged corner {args.judged_corner}")
    if len(bounds) > 1:
        misses.append(f"the corners give different bounds: {sorted(bounds)}")
    bound = min(bounds) if bounds else None

    lines = [f"clock slew at clock pins, {args.level}, clock wires by the placement estimate",
             f"bound {bound:g} ps at register clock pins, judged at {args.judged_corner}"
             if bound is not None else "bound unknown",
             "",
             f"{'corner':<7}{'clock':<10}{'kind':<10}{'pins':>6}{'worst ps':>10}  {'result':<24}pin"]
    for corner, clock, kind, count, slew, name, result in rows:
        lines.append(f"{corner:<7}{clock:<10}{kind:<10}{count:>6}{slew:>10.1f}  {result:<24}{name}")
    lines.append("")
    lines.extend(f"MISS: {miss}" for miss in misses)

    worst = ", ".join(f"{clock} {slew:.1f} ps" for clock, slew in worst_judged.items())
    if misses:
        summary = (f"CLOCK SLEW FAIL {args.level}: {len(misses)} misses; "
                   f"worst register clock pin at {args.judged_corner}: {worst or 'none read'}")
    else:
        summary = (f"CLOCK SLEW PASS {args.level}: worst register clock pin at {args.judged_corner} "
                   f"{worst}, bound {bound:g} ps")
    lines.append(summary)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for miss in misses[:10]:
        print(f"MISS: {miss}")
    print(summary)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
