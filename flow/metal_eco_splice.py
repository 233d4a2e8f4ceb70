import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def read_def(path):
    """Header lines, and each section as an ordered dict of entry name to its text."""
    header = []
    sections = {}
    current = None
    entry = None
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None:
                if word in SECTIONS:
                    current = word
                    sections[current] = {}
                elif word not in ("END",):
                    header.append(line)
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                entry = None
                continue
            if entry is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    sys.exit(f"metal_eco_splice: {path}: unparsed line in {current}: {line.rstrip()}")
                entry = match.group(1)
                if entry in sections[current]:
                    # Blockages have no names, so they go by their order.
                    if current != "BLOCKAGES":
                        sys.exit(f"metal_eco_splice: {path}: {entry} twice in {current}")
                    entry = f"{entry}#{len(sections[current])}"
                sections[current][entry] = []
            sections[current][entry].append(line)
            if line.rstrip().endswith(";"):
                entry = None
    if current is not None:
        sys.exit(f"metal_eco_splice: {path}: section {current} has no end")
    return header, sections


def splice(patched_path, routed_path, nets, out_path):
    """The patched DEF with each changed net's entry taken from the routed one."""
    _, routed = read_def(routed_path)
    wanted = set(nets)
    missing = wanted - set(routed.get("NETS", {}))
    if missing:
        sys.exit(f"metal_eco_splice: {routed_path} has no regular net {sorted(missing)[0]}")
    replaced = set()
    current = None
    entry = None
    with open(patched_path) as stream, open(out_path, "w") as out:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word == "NETS":
                current = "NETS"
            elif current == "NETS" and word == "END":
                current = None
            elif current == "NETS":
                if entry is None:
                    entry = re.match(r"\s*-\s+(\S+)", line).group(1)
                    if entry in wanted:
                        out.writelines(routed["NETS"][entry])
                        replaced.add(entry)
                skip = entry in wanted
                if line.rstrip().endswith(";"):
                    entry = None
                if skip:
                    continue
            out.write(line)
    if replaced != wanted:
        sys.exit(f"metal_eco_splice: {patched_path} has no net {sorted(wanted - replaced)[0]}")


def compare(base_path, eco_path, nets, report):
    """Every entry that differs between the base and the ECO DEF, by section."""
    base_header, base = read_def(base_path)
    eco_header, eco = read_def(eco_path)
    changed = set(nets)
    lines = []
    headers = [line for line in base_header if not line.startswith("#")] != \
              [line for line in eco_header if not line.startswith("#")]
    lines.append(f"header {'differs' if headers else 'same'}")
    others = []
    for section in SECTIONS:
        old = base.get(section, {})
        new = eco.get(section, {})
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        differing = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        if section == "NETS":
            expected = [name for name in differing + added + removed if name in changed]
            unexpected = [name for name in differing + added + removed if name not in changed]
            lines.append(f"NETS {len(new)} entries: {len(expected)} of the {len(changed)} changed nets differ "
                         f"({len(added)} new), {len(unexpected)} other nets differ")
            others += [f"NETS {name}" for name in unexpected]
        else:
            lines.append(f"{section} {len(new)} entries: {len(added)} added, {len(removed)} removed, "
                         f"{len(differing)} differ")
            others += [f"{section} {name}" for name in added + removed + differing]
    for name in others:
        lines.append(f"differs {name}")
    lines.append(f"other entries differing {len(others)}{' and the header' if headers else ''}")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"METAL ECO compare: {line}" for line in lines[:8]))


def main():
    parser = argparse.ArgumentParser(description="splice rerouted nets into a DEF, and compare it with its base")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    with open(args.nets) as stream:
        nets = [line.strip() for line in stream if line.strip()]
    splice(args.patched, args.routed, nets, args.out)
    compare(args.base, args.out, nets, args.report)


main()
