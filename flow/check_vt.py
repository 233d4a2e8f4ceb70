#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
FILL_CELLS = ("FILLER*", "DECAP*")
TAP_CELLS = ("TAPCELL*",)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "wand", "wor", "assign", "parameter", "localparam", "defparam", "specparam"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/?!&|^~<>%@`])
""", re.S | re.X)


# NETLIST READING

def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        start_line = line
        line += value.count("\n")
        if kind in ("space", "comment", "attribute"):
            continue
        if kind == "escaped":
            value = value[1:]
        yield kind, value, start_line


def statements(text, path):
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "symbol" and value == ";":
            yield current
            current = []
        elif kind == "word" and value == "endmodule" and not current:
            yield [(kind, value, line)]
        elif kind == "word" and value == "endmodule":
            raise ValueError(f"{path}:{line}: statement without ';' before endmodule")
        else:
            current.append((kind, value, line))
    if current:
        raise ValueError(f"{path}:{current[0][2]}: statement without ';' at the end of the file")


def skip_group(words, index, path):
    """Return the index after the bracketed group that opens at words[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    closing = [pairs[words[index][1]]]
    index += 1
    while closing:
        if index >= len(words):
            raise ValueError(f"{path}:{words[0][2]}: unbalanced brackets")
        value = words[index][1]
        if words[index][0] == "symbol" and value in pairs:
            closing.append(pairs[value])
        elif words[index][0] == "symbol" and value == closing[-1]:
            closing.pop()
        index += 1
    return index


def instances_of(words, path):
    """Split 'CELL [#(...)] NAME [range] (...) [, NAME (...)]' into (cell, names)."""
    cell = words[0][1]
    index = 1
    if index < len(words) and words[index][1] == "#":
        index = skip_group(words, index + 1, path)
    names = []
    while True:
        if index >= len(words) or words[index][0] not in ("word", "escaped"):
            raise ValueError(f"{path}:{words[0][2]}: cannot read the instance of {cell}")
        names.append(words[index][1])
        index += 1
        if index < len(words) and words[index][1] == "[":
            index = skip_group(words, index, path)
        if index >= len(words) or words[index][1] != "(":
            raise ValueError(f"{path}:{words[0][2]}: instance {names[-1]} has no connection list")
        index = skip_group(words, index, path)
        if index == len(words):
            return cell, names
        if words[index][1] != ",":
            raise ValueError(f"{path}:{words[index][2]}: unexpected {words[index][1]!r}")
        index += 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for words in statements(text, path):
        if not words:
            continue
        kind, first, line = words[0]
        if first == "module" and kind == "word":
            if module is not None:
                raise ValueError(f"{path}:{line}: module inside module {module}")
            module = words[1][1]
            modules[module] = []
        elif first == "endmodule" and kind == "word":
            module = None
        elif module is None:
            raise ValueError(f"{path}:{line}: {first!r} outside a module")
        elif first in DECLARATIONS and kind == "word":
            continue
        elif kind in ("word", "escaped"):
            cell, names = instances_of(words, path)
            modules[module].extend((cell, name) for name in names)
        else:
            raise ValueError(f"{path}:{line}: cannot read a statement that starts with {first!r}")
    if module is not None:
        raise ValueError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


# COUNTING

def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise ValueError(f"module {requested} is not in the netlist")
        return requested
    used = {cell for contents in modules.values() for cell, _ in contents}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top among {', '.join(sorted(tops)) or 'no modules'}; give --top")
    return tops[0]


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def count(modules, module, options, totals, weight=1, path=()):
    if module in path:
        raise ValueError(f"module {module} instantiates itself")
    for cell, _ in modules[module]:
        if cell in modules:
            count(modules, cell, options, totals, weight, path + (module,))
            continue
        kit = KIT_CELL.match(cell)
        if matches(cell, options.macro):
            group = "macro"
        elif matches(cell, options.block):
            group = "partition"
        elif kit and matches(kit.group("base"), FILL_CELLS):
            group = "fill"
        elif kit and matches(kit.group("base"), TAP_CELLS):
            group = "tap"
        elif kit and kit.group("flavour") in FLAVOURS:
            group = kit.group("flavour")
        elif kit:
            raise ValueError(f"cell {cell} has flavour {kit.group('flavour')}, not one of {', '.join(FLAVOURS)}")
        else:
            raise ValueError(f"cell {cell} is neither a kit cell nor a listed macro or partition")
        totals[group] = totals.get(group, 0) + weight


def report(path, totals, limit):
    standard = sum(totals.get(flavour, 0) for flavour in FLAVOURS)
    lines = [f"netlist  {path}", "", f"{'group':<10} {'cells':>8} {'share':>7}"]
    for flavour in FLAVOURS:
        share = 100.0 * totals.get(flavour, 0) / standard if standard else 0.0
        lines.append(f"{flavour:<10} {totals.get(flavour, 0):>8} {share:>6.1f}%")
    lines.append(f"{'standard':<10} {standard:>8}")
    for group in ("macro", "partition", "fill", "tap"):
        lines.append(f"{group:<10} {totals.get(group, 0):>8}")
    lines.append("")
    if standard == 0:
        return lines, False, "no standard cells"
    slvt = 100.0 * totals.get("SL", 0) / standard
    if slvt > limit:
        return lines, False, f"SLVT is {slvt:.1f}% of the standard cells, above the limit of {limit:g}%"
    return lines, True, f"SLVT is {slvt:.1f}% of the standard cells, within the limit of {limit:g}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="percent of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="cell name or pattern of a macro")
    parser.add_argument("--block", action="append", default=[], help="cell name or pattern of a partition")
    parser.add_argument("--report")
    options = parser.parse_args()
    if options.report and os.path.exists(options.report):
        os.remove(options.report)

    modules = read_netlist(options.netlist)
    totals = {}
    count(modules, top_module(modules, options.top), options, totals)
    lines, passed, verdict = report(options.netlist, totals, options.slvt_max)
    lines.append(("VT PASS: " if passed else "VT FAIL: ") + verdict)
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, UnicodeDecodeError, RecursionError) as error:
        print(f"VT FAIL: {error}")
        sys.exit(2)
