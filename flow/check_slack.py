#!/usr/bin/env python3
import argparse
import re
import sys


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].endswith(("_ps", "_pct")):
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


def listed(level, keys):
    pattern = re.compile(rf"^{re.escape(level)}:slack(:.*)?$")
    return any(pattern.match(key) for key in keys)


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
        wns = figures["wns_ps"]
        if wns >= 0:
            print(f"{level}: WNS {wns:.1f} ps, met")
        elif listed(level, keys):
            print(f"{level}: WNS {wns:.1f} ps, listed in {arguments.pending}")
        else:
            print(f"{level}: WNS {wns:.1f} ps, negative and not listed in {arguments.pending}")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_slack: {error}")
        sys.exit(2)
