#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

GROUPS = ["sample_inputs", "axi_inputs", "scan_hops", "partition_pins", "memory_inputs", "inside_unit", "other"]
# Held in place by a figure that the release may not change, so counted apart from the aim
LOCKED = {"sample_inputs": "the ports' 0 ps min input delay from the mean clock arrival against the capture clock's OCV",
          "memory_inputs": "the memories' 50 ps library hold on every input"}
CAUSES = ["check", "margin", "estimate"]
TOPOLOGY_HEADER = ["cell", "master", "area_um2", "source", "sinks"]
PATH_HEADER = ["cell", "corner", "slack", "start", "endpoint", "group", "launch", "capture", "crpr",
               "uncertainty", "library_hold", "hold_delay", "hold_cells"]
PATH_NUMBERS = ["slack", "launch", "capture", "crpr", "uncertainty", "library_hold", "hold_delay"]
SCAN_PORT_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_PORT_OUT = re.compile(r"^scan_out(\[\d+\])?$")
SAMPLE_PORT = re.compile(r"^smp_")
AXI_PORT = re.compile(r"^s_axi_")
QUIET_PORTS = {"clk", "axi_aclk", "scan_en", "test_mode"}


class CensusError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")


def pin(text, where):
    name, sep, kind = text.rpartition(":")
    if not sep or kind not in {"port", "register", "memory", "block", "logic", "buffer"}:
        raise CensusError(f"{where}: unparsed pin '{text}'")
    return name, kind


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_topology(path):
    lines = read_lines(path)
    sections = {}
    current = None
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line == "" and number == len(lines):
            break
        if ended:
            raise CensusError(f"{where}: line after the end: '{line}'")
        if line in ("# hold cells", "# delay cells"):
            current = line[2:]
            sections[current] = None
            continue
        if line == "# end":
            ended = True
            continue
        if current is None:
            raise CensusError(f"{where}: unparsed line '{line}'")
        fields = line.split("\t")
        if sections[current] is None:
            if fields != TOPOLOGY_HEADER:
                raise CensusError(f"{where}: the {current} section has no header")
            sections[current] = {}
            continue
        if len(fields) != 5:
            raise CensusError(f"{where}: unparsed line '{line}'")
        cell, master, area, source, sinks = fields
        try:
            area = float(area)
        except ValueError:
            raise CensusError(f"{where}: unparsed area '{area}'")
        if not sinks:
            raise CensusError(f"{where}: {cell} leads to no pin")
        sections[current][cell] = {
            "master": master, "area": area, "source": pin(source, where),
            "sinks": [pin(sink, where) for sink in sinks.split(",")],
        }
    for section in ("hold cells", "delay cells"):
        if section not in sections or sections[section] is None:
            raise CensusError(f"{path}: the section '{section}' is missing")
    if not ended:
        raise CensusError(f"{path}: the file ends before its '# end' line")
    return sections["hold cells"], sections["delay cells"]


def read_paths(path, corners):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != PATH_HEADER:
        raise CensusError(f"{path}: no header line")
    rows = {}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        if line == "" and number == len(lines):
            break
        if ended:
            raise CensusError(f"{where}: line after the end: '{line}'")
        if line == "# end":
            ended = True
            continue
        fields = line.split("\t")
        if len(fields) != len(PATH_HEADER):
            raise CensusError(f"{where}: unparsed line '{line}'")
        row = dict(zip(PATH_HEADER, fields))
        if row["corner"] not in corners:
            raise CensusError(f"{where}: corner '{row['corner']}' was not asked for")
        if row["slack"] == "-":
            if any(value != "-" for key, value in row.items() if key not in ("cell", "corner")):
                raise CensusError(f"{where}: unparsed line '{line}'")
            rows[(row["cell"], row["corner"])] = None
            continue
        try:
            for key in PATH_NUMBERS:
                row[key] = float(row[key])
            row["hold_cells"] = int(row["hold_cells"])
        except ValueError:
            raise CensusError(f"{where}: unparsed line '{line}'")
        row["start"] = pin(row["start"], where)
        row["endpoint"] = pin(row["endpoint"], where)
        rows[(row["cell"], row["corner"])] = row
    if not ended:
        raise CensusError(f"{path}: the file ends before its '# end' line")
    return rows


def netlist_hold_cells(path):
    names = set()
    for line in read_lines(path):
        found = re.match(r"^\s*[A-Za-z]\w*\s+(hold\d+)\s*\(", line)
        if found:
            names.add(found.group(1))
    if not names:
        raise CensusError(f"{path}: no hold instances in the netlist")
    return names


def stage_names(path):
    names = set()
    for line in read_lines(path):
        names.update(re.findall(r"\b(hold\d+)\b", line))
    return names


# GROUPS
def is_scan_end(name, kind):
    if kind == "port":
        return bool(SCAN_PORT_OUT.match(name))
    if kind == "block":
        return bool(SCAN_PORT_IN.match(name.rsplit("/", 1)[1]))
    return kind == "register" and name.endswith("/SI")


def is_scan_start(name, kind):
    if kind == "port":
        return bool(SCAN_PORT_IN.match(name))
    if kind == "block":
        return bool(SCAN_PORT_OUT.match(name.rsplit("/", 1)[1]))
    return kind == "register" and name.rsplit("/", 1)[1] in ("Q", "QN")


def group_of(start, end, level_is_top):
    (start_name, start_kind), (end_name, end_kind) = start, end
    if is_scan_end(end_name, end_kind):
        return "scan_hops" if is_scan_start(start_name, start_kind) else "other"
    if start_kind == "port" and SAMPLE_PORT.match(start_name):
        return "sample_inputs"
    if start_kind == "port" and AXI_PORT.match(start_name):
        return "axi_inputs"
    if level_is_top:
        if start_kind == "block" or end_kind == "block":
            return "partition_pins"
    else:
        if start_kind == "port" and port_base(start_name) not in QUIET_PORTS:
            return "partition_pins"
        if end_kind == "port":
            return "partition_pins"
    if start_kind in ("register", "memory") and end_kind == "memory":
        return "memory_inputs"
    if start_kind in ("register", "memory") and end_kind == "register":
        return "inside_unit"
    return "other"


def level_has_locked(args, group):
    # The partition's sample inputs meet hold without padding, so only the top counts them apart.
    return group != "sample_inputs" or args.top


def unit_of(name):
    parts = re.split(r"[./]", re.sub(r"\[\d+\]", "", name))
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", action="store_true", help="the level holds partition instances")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the timing sessions' files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, ps")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="a stage's netlist or DEF, earliest first, to date each hold cell")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        census(args)
    except CensusError as error:
        print(f"CENSUS FAIL: {error}")
        sys.exit(1)


def census(args):
    netlist = netlist_hold_cells(args.netlist)
    topology = None
    for mode in args.modes:
        cells, delay_cells = read_topology(f"{args.folder}/topology.{mode}.tsv")
        if topology is None:
            topology, delays = cells, delay_cells
        elif set(cells) != set(topology):
            raise CensusError(f"the {mode} session found other hold cells than the {args.modes[0]} session")
    if set(topology) != netlist:
        missing = sorted(netlist - set(topology))[:5]
        extra = sorted(set(topology) - netlist)[:5]
        raise CensusError(f"{len(topology)} hold cells timed, {len(netlist)} in {args.netlist} "
                          f"(not timed: {missing}, not in the netlist: {extra})")

    paths = {}
    for mode in args.modes:
        for kind in ("derated", "nominal"):
            rows = read_paths(f"{args.folder}/paths.{mode}.{kind}.tsv", args.corners)
            expected = {(cell, corner) for cell in topology for corner in args.corners}
            if set(rows) != expected:
                missing = sorted(expected - set(rows))[:3]
                raise CensusError(f"paths.{mode}.{kind}.tsv does not hold every cell at every corner ({missing})")
            paths[(mode, kind)] = rows

    stages = []
    for item in args.stage:
        name, sep, path = item.partition("=")
        if not sep:
            raise CensusError(f"--stage {item}: not NAME=FILE")
        stages.append((name, stage_names(path)))

    # CELLS
    records = {}
    for cell, info in sorted(topology.items()):
        checks = []
        for mode in args.modes:
            for corner in args.corners:
                row = paths[(mode, "derated")][(cell, corner)]
                nominal = paths[(mode, "nominal")][(cell, corner)]
                if row is None:
                    continue
                if nominal is None:
                    raise CensusError(f"{cell}: timed in {mode} {corner} with derates, not without")
                without = row["slack"] - row["hold_delay"]
                skew = row["capture"] + row["crpr"] - row["launch"]
                nominal_skew = nominal["capture"] + nominal["crpr"] - nominal["launch"]
                checks.append((without, row["slack"], mode, corner, row, skew, skew - nominal_skew,
                               nominal["slack"] - row["slack"]))
        direct_sinks = [sink for sink in info["sinks"] if sink[1] != "logic"]
        if not checks:
            if info["source"][1] == "logic" or len(direct_sinks) != len(info["sinks"]):
                raise CensusError(f"{cell}: no timed path in any mode or corner, and its buffers lead into logic")
            records[cell] = {"group": "other", "note": "no timed path", "info": info, "check": None}
            continue
        without, slack, mode, corner, row, skew, ocv, derate = min(checks, key=lambda item: (item[0], item[1]))
        # Both modes time the scan inputs alike, so a check that ties names every mode it ties in.
        mode = "+".join(item[2] for item in checks if item[3] == corner and abs(item[0] - without) < 0.05)
        if info["source"][1] != "logic" and row["start"] != info["source"]:
            raise CensusError(f"{cell}: the worst path starts at {row['start'][0]}, its buffers at {info['source'][0]}")
        if len(direct_sinks) == len(info["sinks"]) and row["endpoint"] not in info["sinks"]:
            raise CensusError(f"{cell}: the worst path ends at {row['endpoint'][0]}, where its buffers do not lead")
        if without < 0:
            cause = "check"
        elif without < args.margin:
            cause = "margin"
        else:
            cause = "estimate"
        stage = next((name for name, names in stages if cell in names), "-" if stages else "")
        if stages and stage == "-":
            raise CensusError(f"{cell}: in none of the stage files")
        records[cell] = {
            "group": group_of(row["start"], row["endpoint"], args.top), "info": info,
            "check": {"mode": mode, "corner": corner, "row": row, "slack": slack, "without": without,
                      "skew": skew, "ocv": ocv, "derate": derate, "cause": cause},
            "stage": stage,
        }

    counted = collections.Counter(record["group"] for record in records.values())
    if sum(counted.values()) != len(netlist) or set(counted) - set(GROUPS):
        raise CensusError(f"the groups hold {sum(counted.values())} cells, the netlist {len(netlist)}")

    write_table(args, records)
    write_report(args, records, delays, stages)
    print(f"CENSUS {args.level}: {len(records)} hold cells, " +
          ", ".join(f"{group} {counted[group]}" for group in GROUPS))


def write_table(args, records):
    with open(args.table, "w") as stream:
        stream.write("# hold cells of %s, written by flow/hold_census.py\n" % args.level)
        stream.write("\t".join(["cell", "master", "area_um2", "group", "source", "sinks", "start", "endpoint",
                                "mode", "corner", "slack_ps", "hold_delay_ps", "slack_without_ps", "cause",
                                "launch_ps", "capture_ps", "crpr_ps", "ocv_ps", "library_hold_ps", "stage"]) + "\n")
        for cell, record in sorted(records.items(), key=lambda item: int(item[0][4:])):
            info, check = record["info"], record["check"]
            fields = [cell, info["master"], f"{info['area']:.5f}", record["group"], info["source"][0],
                      ",".join(sink[0] for sink in info["sinks"])]
            if check is None:
                fields += ["-"] * 14
            else:
                row = check["row"]
                fields += [row["start"][0], row["endpoint"][0], check["mode"], check["corner"],
                           fmt(check["slack"], 3), fmt(row["hold_delay"], 3), fmt(check["without"], 3),
                           check["cause"], fmt(row["launch"], 3), fmt(row["capture"], 3), fmt(row["crpr"], 3),
                           fmt(check["ocv"], 3), fmt(row["library_hold"], 3), record["stage"] or "-"]
            stream.write("\t".join(fields) + "\n")


def endpoint_table(records):
    # worst check of each endpoint over its hold cells
    endpoints = {}
    for cell, record in records.items():
        check = record["check"]
        if check is None:
            continue
        name = check["row"]["endpoint"][0]
        if name not in endpoints or (check["without"], check["slack"]) < (endpoints[name]["without"], endpoints[name]["slack"]):
            endpoints[name] = check
    return endpoints


def median(values):
    return statistics.median(values) if values else None


def write_report(args, records, delays, stages):
    out = []
    total_area = sum(record["info"]["area"] for record in records.values())
    out.append(f"HOLD CELL CENSUS {args.level}")
    out.append(f"netlist {args.netlist}")
    out.append(f"modes {' '.join(args.modes)}, corners {' '.join(args.corners)}, extracted wires, propagated clocks")
    out.append(f"hold cells {len(records)}, {total_area:.2f} um2, flow hold margin {args.margin:g} ps")
    out.append("cause: check = slack without the path's hold cells below 0 ps, margin = from 0 to the flow's margin, "
               "estimate = at or above the margin")
    out.append("launch: a register's clock pin; a port's data arrival (zero input delay from a register's clock); "
               "a partition pin's clock pin, with the partition's own tree inside its arc")
    out.append("")

    by_group = collections.defaultdict(dict)
    for cell, record in records.items():
        by_group[record["group"]][cell] = record

    # SUMMARY
    out.append("# groups")
    header = ["group", "cells", "area_um2", "endpoints", "needed_by", "worst_slack_ps", "hold_delay_at_worst_ps",
              "median_unbuffered_ps", "check", "margin", "estimate"]
    out.append("\t".join(header))
    details = {}
    for group in GROUPS:
        members = by_group.get(group, {})
        endpoints = endpoint_table(members)
        area = sum(record["info"]["area"] for record in members.values())
        causes = collections.Counter(record["check"]["cause"] for record in members.values() if record["check"])
        needed = collections.Counter(f"{record['check']['mode']}/{record['check']['corner']}"
                                     for record in members.values() if record["check"])
        worst = min(endpoints.values(), key=lambda check: check["slack"]) if endpoints else None
        unbuffered = median([check["without"] for check in endpoints.values()])
        needed_text = ",".join(f"{key}:{value}" for key, value in needed.most_common()) or "-"
        out.append("\t".join([group, str(len(members)), f"{area:.2f}", str(len(endpoints)), needed_text,
                              fmt(worst and worst["slack"]), fmt(worst and worst["row"]["hold_delay"]),
                              fmt(unbuffered)] + [str(causes[cause]) for cause in CAUSES]))
        details[group] = (members, endpoints, worst)
    out.append("total\t%d\t%.2f" % (len(records), total_area))
    locked = [record for record in records.values() if record["group"] in LOCKED and level_has_locked(args, record["group"])]
    out.append("outside_locked\t%d\t%.2f" % (len(records) - len(locked),
                                              total_area - sum(record["info"]["area"] for record in locked)))
    out.append("")
    out.append("# groups counted apart, with the figure that holds them")
    for group, reason in LOCKED.items():
        if level_has_locked(args, group):
            out.append(f"{group}\t{reason}")
    out.append("")

    # CAUSES AT THE WORST ENDPOINT
    out.append("# worst endpoint of each group")
    out.append("\t".join(["group", "endpoint", "start", "mode", "corner", "slack_ps", "hold_delay_ps", "hold_cells",
                          "launch_ps", "capture_ps", "capture_less_launch_ps", "crpr_ps", "ocv_ps", "uncertainty_ps",
                          "library_hold_ps", "slack_without_ps"]))
    for group in GROUPS:
        worst = details[group][2]
        if worst is None:
            continue
        row = worst["row"]
        out.append("\t".join([group, row["endpoint"][0], row["start"][0], worst["mode"], worst["corner"],
                              fmt(worst["slack"]), fmt(row["hold_delay"]), str(row["hold_cells"]), fmt(row["launch"]),
                              fmt(row["capture"]), fmt(row["capture"] - row["launch"]), fmt(row["crpr"]),
                              fmt(worst["ocv"]), fmt(row["uncertainty"]), fmt(row["library_hold"]),
                              fmt(worst["without"])]))
    out.append("")

    # MEDIANS OVER ENDPOINTS
    out.append("# medians over each group's endpoints, at the check that needs them most")
    out.append("\t".join(["group", "endpoints", "capture_less_launch_ps", "crpr_ps", "ocv_ps", "derate_ps",
                          "uncertainty_ps", "library_hold_ps", "hold_delay_ps", "slack_ps", "slack_without_ps",
                          "endpoints_without_at_or_above_0"]))
    for group in GROUPS:
        endpoints = details[group][1]
        if not endpoints:
            continue
        checks = list(endpoints.values())
        column = lambda key: fmt(median([check["row"][key] for check in checks]))
        out.append("\t".join([group, str(len(checks)),
                              fmt(median([c["row"]["capture"] - c["row"]["launch"] for c in checks])),
                              column("crpr"), fmt(median([c["ocv"] for c in checks])),
                              fmt(median([c["derate"] for c in checks])), column("uncertainty"),
                              column("library_hold"), column("hold_delay"),
                              fmt(median([c["slack"] for c in checks])), fmt(median([c["without"] for c in checks])),
                              str(sum(1 for c in checks if c["without"] >= 0))]))
    out.append("")

    # STAGES
    if stages:
        names = [name for name, _ in stages]
        out.append("# hold cells by the stage that first holds them")
        out.append("\t".join(["group"] + names))
        for group in GROUPS:
            members = details[group][0]
            counts = collections.Counter(record["stage"] for record in members.values() if record["check"])
            out.append("\t".join([group] + [str(counts[name]) for name in names]))
        out.append("")

    # NOTES BY PORT, HOP AND UNIT
    out.append("# cells by source port, hop or unit")
    out.append("\t".join(["group", "key", "cells", "starts", "endpoints", "worst_slack_ps", "median_without_ps", "causes"]))
    for group in GROUPS:
        members, _, _ = details[group]
        keyed = collections.defaultdict(list)
        for cell, record in members.items():
            check = record["check"]
            start = check["row"]["start"] if check else record["info"]["source"]
            end = check["row"]["endpoint"] if check else record["info"]["sinks"][0]
            if group in ("sample_inputs", "axi_inputs"):
                key = port_base(start[0])
            elif group == "scan_hops":
                key = "from port" if start[1] == "port" else ("through partition pins" if "block" in (start[1], end[1])
                                                              else "flop to flop")
            elif group == "partition_pins":
                side = start if start[1] in ("port", "block") else end
                key = port_base(side[0].rsplit("/", 1)[-1]) + (" (in)" if side is start else " (out)")
            elif group in ("inside_unit", "memory_inputs"):
                key = unit_of(end[0])
            else:
                key = f"{start[0]} -> {end[0]}"
            keyed[key].append(record)
        for key in sorted(keyed, key=lambda item: (-len(keyed[item]), item)):
            items = keyed[key]
            checks = [record["check"] for record in items if record["check"]]
            ends = {check["row"]["endpoint"][0] for check in checks}
            starts = {check["row"]["start"][0] for check in checks}
            causes = collections.Counter(check["cause"] for check in checks)
            out.append("\t".join([group, key, str(len(items)), str(len(starts)), str(len(ends)),
                                  fmt(min((check["slack"] for check in checks), default=None)),
                                  fmt(median([check["without"] for check in checks])),
                                  ",".join(f"{cause}:{causes[cause]}" for cause in CAUSES if causes[cause]) or "-"]))
    out.append("")

    # ENDPOINT KINDS
    out.append("# hold cells by the kind of endpoint")
    out.append("\t".join(["group", "endpoint_kind", "cells", "area_um2", "endpoints", "median_library_hold_ps"] + CAUSES))
    for group in GROUPS:
        kinds = collections.defaultdict(list)
        for record in details[group][0].values():
            if record["check"]:
                kinds[record["check"]["row"]["endpoint"][1]].append(record)
        for kind in sorted(kinds):
            items = kinds[kind]
            causes = collections.Counter(record["check"]["cause"] for record in items)
            out.append("\t".join([group, kind, str(len(items)), f"{sum(r['info']['area'] for r in items):.2f}",
                                  str(len({r["check"]["row"]["endpoint"][0] for r in items})),
                                  fmt(median([r["check"]["row"]["library_hold"] for r in items]))]
                                 + [str(causes[cause]) for cause in CAUSES]))
    out.append("")

    # SCAN HOPS BY LENGTH
    scan = details["scan_hops"][1]
    if scan:
        lengths = collections.Counter(check["row"]["hold_cells"] for check in scan.values())
        out.append("# scan hops by hold cells on the hop")
        out.append("hold_cells\thops")
        for length in sorted(lengths):
            out.append(f"{length}\t{lengths[length]}")
        out.append("")

    # OTHER, BY NAME
    out.append("# other hold cells, by name")
    for cell, record in sorted(details["other"][0].items()):
        check = record["check"]
        if check is None:
            out.append(f"{cell}\t{record['note']}\t{record['info']['source'][0]}\t"
                       + ",".join(sink[0] for sink in record["info"]["sinks"]))
        else:
            out.append(f"{cell}\t{check['row']['start'][0]}\t{check['row']['endpoint'][0]}\t{check['mode']}/"
                       f"{check['corner']}\t{fmt(check['slack'])}\t{check['cause']}")
    out.append("")

    # DELAY CELLS AWAY FROM THE PORTS
    out.append("# delay cells (HB*xp67) not named hold, away from the ports")
    away = {cell: info for cell, info in delays.items()
            if info["source"][1] != "port" and all(sink[1] != "port" for sink in info["sinks"])}
    at_ports = len(delays) - len(away)
    out.append(f"at a port {at_ports}, away from the ports {len(away)}")
    for cell, info in sorted(away.items()):
        out.append(f"{cell}\t{info['master']}\t{info['source'][0]}\t" + ",".join(sink[0] for sink in info["sinks"]))
    out.append("# end")

    with open(args.report, "w") as stream:
        stream.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
