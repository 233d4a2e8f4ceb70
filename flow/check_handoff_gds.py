#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macro(path):
    """Name, size and pin names of the one macro in a LEF abstract."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    sizes = re.findall(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if len(macros) != 1 or len(sizes) != 1:
        raise ValueError(f"{path}: {len(macros)} macros and {len(sizes)} sizes, not one of each")
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    return macros[0], float(sizes[0][0]), float(sizes[0][1]), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", action="append", default=[], help="CELL=COUNT of instances in the top cell")
    args = parser.parse_args()

    misses = []
    try:
        name, width, height, pins = lef_macro(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"HANDOFF GDS FAIL: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells {' '.join(tops)}")
    if tops != [name]:
        misses.append(f"the GDS has the top cells {tops}, not {name} alone")
        top = layout.cell(name)
    else:
        top = layout.top_cell()
    if top is None:
        print(f"HANDOFF GDS FAIL: no cell {name}")
        return 1

    box = top.dbbox()
    print(f"outline {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")
    if (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)) != (0, 0, width, height):
        misses.append(f"the GDS spans {box}, the LEF 0 0 {width:g} {height:g}")

    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    for block in args.block:
        cell, count = block.split("=")
        print(f"instances {cell} {counts.get(cell, 0)}")
        if counts.get(cell, 0) != int(count):
            misses.append(f"{counts.get(cell, 0)} instances of {cell}, not {count}")

    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    unlabelled = sorted(pins - labels)
    print(f"pins {len(pins)} labelled {len(pins) - len(unlabelled)}")
    if unlabelled:
        misses.append(f"{len(unlabelled)} LEF pins have no label in the GDS, such as {unlabelled[0]}")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"HANDOFF GDS {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
