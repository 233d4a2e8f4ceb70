#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["memories", "registers", "clock", "hold cells", "combinational", "partitions", "physical"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")


class PowerError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def netlist_instances(path):
    text = read_text(path)
    body = text[text.find(");") + 2:] if text.startswith("module") else text
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(connections) if net}
        instances[unescape(name)] = (master, pins)
    if not instances:
        raise PowerError(f"{path}: no instances in the netlist")
    return instances


def clock_cells(instances, clocks):
    # buffers and inverters on the nets that the clock ports reach, through clock gates
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    for clock in clocks:
        if clock not in loads:
            raise PowerError(f"clock port {clock} drives nothing in the netlist")
    found = set()
    queue = list(clocks)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads[net]:
            master, pins = instances[name]
            if REPEATER.match(master) and pin == "A":
                found.add(name)
                output = pins.get("Y")
            elif master.startswith("ICG") and pin == "CLK":
                output = pins.get("GCLK")
            else:
                continue
            if output is None:
                raise PowerError(f"clock cell {name} ({master}) has no output net")
            if output not in seen:
                seen.add(output)
                queue.append(output)
    if not found:
        raise PowerError(f"no clock buffers found from {', '.join(clocks)}")
    return found


def group_of(name, cell, clock, block):
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("fakeram"):
        return "memories"
    if cell == block:
        return "partitions"
    if REGISTER.match(cell):
        return "registers"
    if name in clock:
        return "clock"
    if re.fullmatch(r"hold\d+", name):
        return "hold cells"
    return "combinational"


def sum_power(path, instances, clock, block):
    lines = read_text(path).split("\n")
    if lines[0].split("\t") != HEADER:
        raise PowerError(f"{path}: no header line")
    sums = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in GROUPS}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        if line == "" and number == len(lines):
            break
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise PowerError(f"{path}:{number}: unparsed line '{line}'")
        name, cell = fields[0], fields[1]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line '{line}'")
        if name not in instances and not PHYSICAL.match(cell):
            raise PowerError(f"{path}:{number}: instance {name} is not in the netlist")
        if name in instances and instances[name][0] != cell:
            raise PowerError(f"{path}:{number}: {name} is {cell} here and {instances[name][0]} in the netlist")
        seen.add(name)
        entry = sums[group_of(name, cell, clock, block)]
        for index, value in enumerate(values):
            entry[index] += value
        entry[4] += 1
    missing = [name for name, (master, _) in instances.items() if name not in seen and not PHYSICAL.match(master)
               and not master.startswith("TIE")]
    if missing:
        raise PowerError(f"{path}: {len(missing)} instances of the netlist have no power, such as {missing[0]}")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--block", default="", help="master of the partition instances")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=INSTANCES",
                        help="a sign-off configuration and its instances.tsv")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        instances = netlist_instances(args.netlist)
        clock = clock_cells(instances, args.clock)
        runs = []
        for item in args.run:
            name, sep, path = item.partition("=")
            if not sep:
                raise PowerError(f"--run {item}: not NAME=FILE")
            runs.append((name, path, sum_power(path, instances, clock, args.block)))
    except PowerError as error:
        print(f"POWER FAIL: {error}")
        sys.exit(1)

    out = [f"netlist {args.netlist}, clock network from {', '.join(args.clock)}: {len(clock)} buffers and inverters"]
    for name, path, sums in runs:
        total = sum(entry[3] for entry in sums.values())
        out.append("")
        out.append(f"# {name} ({path})")
        out.append("\t".join(["group", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]))
        for group in GROUPS:
            internal, switching, leakage, power, count = sums[group]
            out.append("\t".join([group, str(count), f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                                  f"{leakage * 1e3:.4f}", f"{power * 1e3:.3f}",
                                  f"{100 * power / total:.1f}" if total else "-"]))
        columns = [sum(entry[index] for entry in sums.values()) for index in range(4)]
        out.append("\t".join(["total", str(sum(entry[4] for entry in sums.values())), f"{columns[0] * 1e3:.3f}",
                              f"{columns[1] * 1e3:.3f}", f"{columns[2] * 1e3:.4f}", f"{columns[3] * 1e3:.3f}", "100.0"]))
    out.append("# end")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
