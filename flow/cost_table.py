#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

CONFIGS = ["bf_partition", "bf_partition_grade", "whitby_bf", "whitby_bf_grade"]
LEVELS = ["bf_partition", "whitby_bf"]

# Figures of one level, the same at both clocks, from the run at the specification's clock
LAYOUT_ROWS = [
    ("cells", "placed_cells", 1, "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("utilisation (%)", "utilisation_pct", 1, "{:.1f}"),
    ("wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("mean clock arrival, SS (ps)", "clock_arrival_clk_func_SS_ns", 1000, "{:.1f}"),
    ("clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("hold, worst of both modes (ps)", "hold_slack_ns", 1000, "{:+.1f}"),
]

# Figures that change with the clock
CLOCK_ROWS = [
    ("setup (ps)", "setup_slack_ns", 1000, "{:+.1f}"),
    ("power (mW)", "power_mw", 1, "{:.2f}"),
    ("memories (mW)", "macro_power_mw", 1, "{:.2f}"),
    ("registers (mW)", "sequential_power_mw", 1, "{:.2f}"),
    ("combinational (mW)", "combinational_power_mw", 1, "{:.2f}"),
    ("clock network (mW)", "clock_power_mw", 1, "{:.2f}"),
    ("leakage (mW)", "leakage_power_mw", 1, "{:.3f}"),
    ("static drop (%)", "ir_drop_pct", 1, "{:.2f}"),
]

CENSUS_GROUPS = ["sample_inputs", "axi_inputs", "scan_hops", "partition_pins", "memory_inputs", "inside_unit",
                 "other"]


class TableError(Exception):
    pass


def figures(folder, config):
    path = pathlib.Path(folder) / config / "report.json"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    report = json.loads(path.read_text())
    if "figures" not in report:
        raise TableError(f"{path} has no figures")
    return report["figures"]


def figure(values, name, config):
    if name not in values:
        raise TableError(f"{config}: no figure {name}")
    value = values[name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise TableError(f"{config}: figure {name} is not a number")
    return value


def census(path):
    counts = {}
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else None
    if text is None:
        raise TableError(f"{path} is missing")
    in_groups = False
    for line in text.splitlines():
        if line == "# groups":
            in_groups = True
            continue
        if not in_groups:
            continue
        fields = line.split("\t")
        if fields[0] == "group":
            continue
        if fields[0] in CENSUS_GROUPS + ["total", "outside_locked"]:
            if not re.fullmatch(r"\d+", fields[1]):
                raise TableError(f"{path}: unparsed line: {line}")
            counts[fields[0]] = int(fields[1])
            if fields[0] == "outside_locked":
                break
        elif line.strip():
            raise TableError(f"{path}: unparsed line: {line}")
    missing = [group for group in CENSUS_GROUPS + ["total", "outside_locked"] if group not in counts]
    if missing:
        raise TableError(f"{path}: no count for {', '.join(missing)}")
    return counts


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cost table of two releases from their sign-off reports")
    parser.add_argument("--base", required=True, help="sign-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="sign-off folder of the new release")
    parser.add_argument("--base-census", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--new-census", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--names", nargs=2, default=["1.2", "1.3"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = {config: figures(args.base, config) for config in CONFIGS}
        new = {config: figures(args.new, config) for config in CONFIGS}
        censuses = {(args.names[0], level): census(path) for level, path in zip(LEVELS, args.base_census)}
        censuses.update({(args.names[1], level): census(path) for level, path in zip(LEVELS, args.new_census)})
        old_name, new_name = args.names
        out = [f".. Written by flow/cost_table.py from the sign-off reports and hold censuses of releases "
               f"{old_name} and {new_name}.", "", ".. list-table::", "   :header-rows: 1", ""]
        out += row(["figure"] + [f"{level} {name}" for level in LEVELS for name in (old_name, new_name)])
        for label, name, scale, form in LAYOUT_ROWS:
            values = [figure(runs[level], name, level) * scale for level in LEVELS for runs in (base, new)]
            out += row([label] + [form.format(value) for value in values])
        for group in CENSUS_GROUPS + ["total", "outside_locked"]:
            label = {"total": "hold cells", "outside_locked": "hold cells outside the groups counted apart"}.get(
                group, f"hold cells, {group.replace('_', ' ')}")
            out += row([label] + [f"{censuses[(name, level)][group]:,}" for level in LEVELS
                                  for name in (old_name, new_name)])
        for suffix, clock in (("", "740.7 ps"), ("_grade", "666.667 ps")):
            for label, name, scale, form in CLOCK_ROWS:
                values = [figure(runs[level + suffix], name, level + suffix) * scale
                          for level in LEVELS for runs in (base, new)]
                out += row([f"{label} at {clock}"] + [form.format(value) for value in values])
    except (TableError, OSError, json.JSONDecodeError) as error:
        print(f"COST TABLE FAIL: {error}", file=sys.stderr)
        return 1
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"COST TABLE wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
