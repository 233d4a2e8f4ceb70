#!/usr/bin/env python3
import argparse
import pathlib
import sys


def sections(lines):
    start = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = index
        elif line.startswith("*END") and start is not None:
            yield start, index + 1
            start = None


# A net with one driver inside the level and a load, either a pin inside or a port of the level
def loaded(lines, through_port):
    connections = []
    for line in lines[2:]:
        if not line.startswith(("*I ", "*P ")):
            break
        connections.append(line.split())
    directions = [words[2] for words in connections if words[0] == "*I"]
    ports = [words for words in connections if words[0] == "*P"]
    if directions.count("O") != 1:
        return False
    if through_port:
        return bool(ports) and "I" not in directions
    return not ports and "I" in directions


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF without the parasitics of one loaded net.")
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--net", help="net to drop; by default the first net whose loads are all inside the level")
    parser.add_argument("--port", action="store_true",
                        help="drop the first net that only a port of the level loads instead")
    options = parser.parse_args()

    lines = options.spef.read_text().splitlines(keepends=True)
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2:
            key, name = line.split()
            names[key] = name
        elif in_map and line.strip():
            break

    for start, end in sections(lines):
        key = lines[start].split()[1]
        name = names.get(key, key)
        if (options.net and name == options.net) or (not options.net and loaded(lines[start:end], options.port)):
            options.out.write_text("".join(lines[:start] + lines[end:]))
            print(name)
            return 0
    print(f"{options.spef}: no net {options.net or 'to drop'}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
