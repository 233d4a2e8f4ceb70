#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The top's database holds the partition's clock pin as CLOCK, where the LEF says SIGNAL.
USE_IN_TOP = {"CLOCK": "SIGNAL"}


class Unreadable(Exception):
    pass


def read_description(path, kinds):
    """Lines of a description written by handoff_lef.tcl, by kind."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{path}: the session ended before its last line")
    found = {kind: [] for kind in kinds}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if not words or words[0] not in kinds or len(words) != kinds[words[0]]:
            raise Unreadable(f"{path}:{number}: not a line of this description: {line!r}")
        found[words[0]].append(tuple(words[1:]))
    if len(found["size"]) != 1:
        raise Unreadable(f"{path}: {len(found['size'])} size lines, not one")
    return found


ABSTRACT = {"size": 3, "pin": 10, "obstruction": 6}
LAYOUT = {"size": 3, "pin": 10, "expect": 4, "occupied": 2}


def compare(misses, what, ours, theirs, limit=5):
    """Every line that one side has and the other lacks, a few of each."""
    for side, extra in (("the hand-off LEF", ours - theirs), (what, theirs - ours)):
        for line in sorted(extra)[:limit]:
            misses.append(f"against {what}, only in {side}: {' '.join(line)}")
        if len(extra) > limit:
            misses.append(f"against {what}, only in {side}: {len(extra) - limit} more lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True, help="description of the hand-off LEF")
    parser.add_argument("--layout", type=Path, required=True, help="description of the partition's final layout")
    parser.add_argument("--top", type=Path, required=True, help="description of the abstract in the top's database")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    misses = []
    report = []
    try:
        lef = read_description(args.lef, ABSTRACT)
        layout = read_description(args.layout, LAYOUT)
        top = read_description(args.top, ABSTRACT)
    except Unreadable as error:
        args.report.write_text(f"MISS: {error}\nHANDOFF LEF FAIL\n")
        print(f"HANDOFF LEF FAIL: {error}")
        return 1

    width, height = (float(value) for value in lef["size"][0])
    pins = set(lef["pin"])
    names = {pin[0] for pin in pins}
    signal = {pin for pin in pins if pin[2] == "SIGNAL"}
    supply = {pin for pin in pins if pin[2] in ("POWER", "GROUND")}
    report.append(f"size {width:g} {height:g}")
    report.append(f"pins {len(names)} with {len(pins)} shapes")
    report.append(f"signal_pins {len({pin[0] for pin in signal})}")
    for net in sorted({pin[0] for pin in supply}):
        layers = sorted({pin[3] for pin in supply if pin[0] == net})
        report.append(f"supply_pins_{net} {sum(1 for pin in supply if pin[0] == net)} on {' '.join(layers)}")
    report.append(f"obstructions {' '.join(sorted(box[0] for box in lef['obstruction']))}")

    # Against the final layout
    if lef["size"] != layout["size"]:
        misses.append(f"the LEF is {' by '.join(lef['size'][0])} um, the final layout {' by '.join(layout['size'][0])} um")
    compare(misses, "the final layout", pins, set(layout["pin"]))

    # Edges and layers of the settings that placed the pins
    expected = {name: (side, layer) for name, side, layer in layout["expect"]}
    for name, direction, use, layer, *box, edge in sorted(pins):
        side, want = expected.get(name, ("none", "none"))
        if side == "none":
            misses.append(f"pin {name} has no edge in the partition's settings")
        elif layer != want or (side != "any" and edge != side):
            where = "inside the outline" if edge == "inside" else f"at the {edge} edge"
            misses.append(f"pin {name} is on {layer} {where}, not on {want} at the {side} edge")
    for name in sorted(set(expected) - names):
        misses.append(f"pin {name} of the final layout is missing from the LEF")

    # Obstructions: the whole outline on every layer that the layout occupies, and nowhere else
    whole = ("0.000", "0.000", lef["size"][0][0], lef["size"][0][1])
    for layer, *box in lef["obstruction"]:
        if tuple(box) != whole:
            misses.append(f"obstruction on {layer} is {' '.join(box)}, not the whole outline")
    blocked = sorted({box[0] for box in lef["obstruction"]})
    occupied = sorted(layer for (layer,) in layout["occupied"])
    if blocked != occupied:
        misses.append(f"the LEF obstructs {' '.join(blocked)}, the final layout occupies {' '.join(occupied)}")

    # Against the abstract that the top was built with
    top_lines = {kind: {(*line[:2], USE_IN_TOP.get(line[2], line[2]), *line[3:]) if kind == "pin" else line
                        for line in top[kind]} for kind in ABSTRACT}
    for kind in ABSTRACT:
        compare(misses, "the top's abstract", set(lef[kind]), top_lines[kind])

    lines = report + [f"MISS: {miss}" for miss in misses] + [f"HANDOFF LEF {'FAIL' if misses else 'PASS'}"]
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
