#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
REPEATER = re.compile(r"(BUF|HB|INV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.loads = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# PARSING
class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_parenthesised()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def skip_parenthesised(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation of {module.name}")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            return ["'" + bit for bit in digits.rjust(width, "0")[-width:]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assignment of unequal widths in {module.name}")
        for target, source in zip(left, right):
            if target != source:
                module.aliases[target] = source

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_parenthesised()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# CONNECTIVITY
def connect(module, widths):
    resolved = []
    for cell, name, pins in module.instances:
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and cell not in widths:
                bits[pin] = module.root(nets[0])
                continue
            msb, lsb = widths.get(cell, {}).get(pin, (len(nets) - 1, 0))
            if len(nets) != abs(msb - lsb) + 1:
                raise NetlistError(f"{name}: pin {pin} has {len(nets)} nets for a width of {abs(msb - lsb) + 1}")
            step = -1 if msb >= lsb else 1
            for index, net in zip(range(msb, lsb + step, step), nets):
                bits[f"{pin}[{index}]"] = module.root(net)
        resolved.append((cell, name, bits))
        for pin, net in bits.items():
            module.loads.setdefault(net, []).append((len(resolved) - 1, pin))
    module.instances = resolved


def port_nets(module, port):
    return [module.root(bit) for bit in module.bits(port)]


def next_stops(module, net, blocks):
    # Scan inputs behind a net, through buffers and inverters
    stops = []
    pending = [(net, 0)]
    seen = set()
    outputs = {bit: index for index, bit in enumerate(reversed(port_nets(module, "scan_out")))}
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", outputs[net], inverters))
        for index, pin in module.loads.get(net, []):
            cell, name, bits = module.instances[index]
            if cell.startswith("SDF") and pin == "SI":
                stops.append(("flop", index, inverters))
            elif REPEATER.match(cell) and pin == "A" and "Y" in bits:
                pending.append((bits["Y"], inverters + cell.startswith("INV")))
            elif cell in blocks and pin.startswith("scan_in["):
                stops.append(("block", index, inverters, int(pin[8:-1])))
    return stops


def trace(module, blocks):
    # Each chain from scan_in to scan_out, through the blocks' own chains
    chains = []
    for chain, start in enumerate(reversed(port_nets(module, "scan_in"))):
        net = start
        flops = 0
        inverters = 0
        passed = []
        length = 0
        parity = 0
        visited = set()
        while True:
            stops = next_stops(module, net, blocks)
            if len(stops) != 1:
                where = "scan_in" if net == start else f"net {net}"
                found = ", ".join(describe(module, stop) for stop in stops) or "nothing"
                raise NetlistError(f"chain {chain}: {where} after {flops} registers reaches {found}")
            stop = stops[0]
            inverters += stop[2]
            if stop[0] == "port":
                if stop[1] != chain:
                    raise NetlistError(f"chain {chain} leaves at scan_out[{stop[1]}]")
                break
            index = stop[1]
            if index in visited:
                raise NetlistError(f"chain {chain} loops at {module.instances[index][1]}")
            visited.add(index)
            cell, name, bits = module.instances[index]
            if stop[0] == "flop":
                flops += 1
                net = bits["QN"]
                continue
            if stop[3] != chain:
                raise NetlistError(f"chain {chain} enters {name} at scan_in[{stop[3]}]")
            block = blocks[cell][chain]
            passed.append(name)
            length += block["length"]
            parity ^= block["parity"]
            net = bits[f"scan_out[{chain}]"]
        length += flops
        parity ^= (flops + inverters) % 2
        chains.append({"chain": chain, "registers": flops, "inverters": inverters, "blocks": passed,
                       "length": length, "parity": parity})

    # Spare flops stand outside the chains, with their clock and scan pins tied low.
    total = sum(cell.startswith("SDF") and not name.lstrip("\\").startswith("spare_")
                for cell, name, _ in module.instances)
    stitched = sum(row["registers"] for row in chains)
    if total != stitched:
        raise NetlistError(f"{module.name}: {total - stitched} of {total} scan registers are on no chain")
    return chains


def describe(module, stop):
    if stop[0] == "port":
        return f"scan_out[{stop[1]}]"
    return f"{module.instances[stop[1]][1]} ({module.instances[stop[1]][0]})"


def top_of(modules, path):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: no single top module ({', '.join(tops) or 'none'})")
    return modules[tops[0]]


def load(path, blocks):
    module = top_of(read_modules(path), path)
    widths = {name: dict(block["ranges"]) for name, block in blocks.items()}
    connect(module, widths)
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise NetlistError(f"{path}: {module.name} has no scan_in and scan_out ports")
    return module


# CHAIN TABLE
def read_expected(path):
    """Rows of a frozen chain table: chain, own registers, length, parity."""
    rows = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["chain", "own_registers", "length", "parity"]:
                raise ValueError(f"line {number}: header {line.strip()!r}")
            continue
        if len(fields) != 4 or not all(field.isdigit() for field in fields):
            raise ValueError(f"line {number}: not a chain line: {line.strip()!r}")
        chain, own, length, parity = map(int, fields)
        if chain in rows:
            raise ValueError(f"line {number}: chain {chain} listed twice")
        rows[chain] = {"registers": own, "length": length, "parity": parity}
    if not rows:
        raise ValueError("no chains")
    return rows


def compare(chains, expected):
    misses = []
    traced = {row["chain"]: row for row in chains}
    if sorted(traced) != sorted(expected):
        misses.append(f"chains {sorted(traced)} traced, the table lists {sorted(expected)}")
    for chain in sorted(set(traced) & set(expected)):
        for key, label in (("registers", "own registers"), ("length", "length"), ("parity", "parity")):
            if traced[chain][key] != expected[chain][key]:
                misses.append(f"chain {chain}: {label} {traced[chain][key]}, the table gives {expected[chain][key]}")
    return misses


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Length and inversion parity of each scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="FILE",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--plusargs", help="file for the bench's +chains, +length<k> and +invert<k>")
    parser.add_argument("--report", help="table of the chains")
    parser.add_argument("--expect", metavar="TABLE",
                        help="frozen chain table (flow/freeze_tables.py chains): each chain's own registers, length and "
                             "parity must equal the table's")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for path in arguments.block:
            module = load(path, {})
            blocks[module.name] = {"ranges": module.ranges, "chains": trace(module, {})}
            for row in blocks[module.name]["chains"]:
                print(f"SCAN {module.name} chain {row['chain']}: {row['length']} registers, "
                      f"{row['inverters']} inverters, parity {row['parity']}")
        module = load(arguments.netlist, blocks)
        chains = trace(module, {name: block["chains"] for name, block in blocks.items()})
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    if arguments.expect:
        try:
            expected = read_expected(arguments.expect)
        except (OSError, ValueError) as error:
            print(f"SCAN FAIL: chain table {arguments.expect}: {error}")
            return 1
        misses = compare(chains, expected)
        for miss in misses:
            print(f"SCAN FAIL: {miss}")
        if misses:
            return 1
        print(f"SCAN {module.name}: {len(chains)} chains equal the chain table {arguments.expect} "
              f"in own registers, length and parity")

    lines = [f"{'chain':>5} {'own registers':>13} {'inverters':>9} {'blocks':>6} {'length':>6} {'parity':>6}"]
    for row in chains:
        lines.append(f"{row['chain']:>5} {row['registers']:>13} {row['inverters']:>9} {len(row['blocks']):>6} "
                     f"{row['length']:>6} {row['parity']:>6}")
    print(f"SCAN {module.name}: {len(chains)} chains traced")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"{module.name} {arguments.netlist}\n" + "\n".join(lines) + "\n")
    if arguments.plusargs:
        words = [f"+chains={len(chains)}"]
        for row in chains:
            words += [f"+length{row['chain']}={row['length']}", f"+invert{row['chain']}={row['parity']}"]
        with open(arguments.plusargs, "w") as handle:
            handle.write(" ".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
