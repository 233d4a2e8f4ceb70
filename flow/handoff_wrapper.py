#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$")


def ports_of(netlist, top):
    """Declarations of the top module's ports, in the order of the netlist."""
    ports = []
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\s*\(", line) is not None
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                direction, width, name = declaration.groups()
                ports.append((direction, (width or "").strip(), name))
            elif ports and line.strip():
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the wrapper module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.top)
    if not ports:
        print(f"HANDOFF WRAPPER FAIL: no ports of {args.top} in {args.netlist}")
        return 1
    lines = [f"module {args.wrapper} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} u_{args.top} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"HANDOFF WRAPPER {args.out}: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
