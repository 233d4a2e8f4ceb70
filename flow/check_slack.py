#!/usr/bin/env python3
import argparse
import re
import sys


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and (fields[0].endswith(("_ps", "_pct")) or fields[0] == "drc"):
                figures[fields[0]] = float(fields[1])
    for key in ("wns_ps", "tns_ps"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} line")
    return figures


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(level, check, keys):
    pattern = re.compile(rf"^{re.escape(level)}:{check}(:.*)?$")
    return any(pattern.match(key) for key in keys)


def judge(level, name, value, check, keys, pending):
    if value >= 0 if check == "slack" else value == 0:
        print(f"{level}: {name} {value:g}, met")
        return 0
    if listed(level, check, keys):
        print(f"{level}: {name} {value:g}, listed in {pending}")
        return 0
    print(f"{level}: {name} {value:g}, not listed in {pending}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    misses = 0
    for item in arguments.reports:
        level, _, path = item.partition("=")
        figures = read_report(path)
        misses += judge(level, "WNS (ps)", figures["wns_ps"], "slack", keys, arguments.pending)
        if "hold_ps" in figures:
            misses += judge(level, "hold WNS (ps)", figures["hold_ps"], "slack", keys, arguments.pending)
        if "drc" in figures:
            misses += judge(level, "router violations", figures["drc"], "routing", keys, arguments.pending)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_slack: {error}")
        sys.exit(2)
