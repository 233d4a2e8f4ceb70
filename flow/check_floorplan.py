#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGE_OF_SIDE = {"north": "N", "south": "S", "west": "W", "east": "E"}
FLIPPED_X = {"MY", "FN", "R180", "S"}


# SETTINGS

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words, i = [], 0
    while i < len(text):
        c = text[i]
        if c.isspace():
            i += 1
        elif c == "{":
            depth, j = 1, i + 1
            while depth:
                if j >= len(text):
                    raise ValueError("unbalanced braces")
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def read_settings(path):
    settings = {}
    text = open(path).read()
    statements, current, depth = [], "", 0
    for line in text.splitlines():
        if depth == 0:
            line = re.sub(r";\s*#.*$", "", line)
            if line.strip().startswith("#") or not line.strip():
                continue
        current += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth == 0:
            statements.append(current)
            current = ""
    if depth:
        raise ValueError(f"{path}: unbalanced braces")
    for statement in statements:
        words = tcl_words(statement)
        if len(words) != 3 or words[0] != "set":
            raise ValueError(f"{path}: not a plain setting: {statement.strip()}")
        settings[words[1]] = words[2]
    return settings


def number(settings, name):
    return float(settings[name])


# LIBRARY SIZES

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"class": "", "size": None}
            elif macro and words[:1] == ["CLASS"]:
                sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# DEF

def turn(orient, x, y):
    """A point of a pin shape under the pin's DEF orientation."""
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special": {}}
    text = re.sub(r"^(\s*END \w+)\s*$", r"\1 ;", open(path).read(), flags=re.M)
    lines = text.split(";")
    section = None
    for raw in lines:
        statement = " ".join(raw.split())
        if not statement:
            continue
        head = statement.split()[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(statement.split()[-1])
            elif head == "DIEAREA":
                values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", statement)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif head == "ROW":
                words = statement.split()
                count, step = int(words[7]), float(words[11])
                design["rows"].append((float(words[3]), float(words[4]), count * step))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = head
            continue
        if statement == "END " + section:
            section = None
            continue
        if section == "COMPONENTS":
            m = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if m:
                design["components"][m.group(1)] = {
                    "master": m.group(2), "status": m.group(3),
                    "x": float(m.group(4)), "y": float(m.group(5)), "orient": m.group(6)}
            else:
                name, master = statement.split()[1:3]
                design["components"][name] = {"master": master, "status": "UNPLACED"}
        elif section == "PINS":
            m = re.match(r"- (\S+) \+ NET (\S+)", statement)
            pin = design["pins"].setdefault(m.group(1), {"net": m.group(2), "shapes": []})
            pin["use"] = (re.search(r"\+ USE (\S+)", statement) or [None, "SIGNAL"])[1]
            # each PORT has its own shapes and placement
            for port in re.split(r"\+ PORT", statement):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    if place is None:
                        continue
                    px, py, orient = float(place.group(1)), float(place.group(2)), place.group(3)
                    corners = [turn(orient, float(x), float(y)) for x, y in ((x0, y0), (x1, y1))]
                    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                    pin["shapes"].append((layer, px + min(xs), py + min(ys), px + max(xs), py + max(ys)))
        elif section == "BLOCKAGES":
            if statement.startswith("- PLACEMENT"):
                density = re.search(r"\+ PARTIAL (\S+)", statement)
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    design["blockages"].append({
                        "box": tuple(float(v) for v in rect),
                        "soft": "+ SOFT" in statement,
                        "density": float(density.group(1)) if density else None})
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        elif section == "SPECIALNETS":
            name = statement.split()[1]
            design["special"][name] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", statement))
    return design


# CHECKS

class Checker:
    def __init__(self, level, settings, design, sizes, limits):
        self.level = level
        self.s = settings
        self.d = design
        self.sizes = sizes
        self.limits = limits
        self.dbu = design["dbu"]
        self.misses = []
        self.passes = []
        x0, y0, x1, y1 = (v / self.dbu for v in design["die"])
        self.die = (x0, y0, x1, y1)
        margin = number(settings, "core_margin")
        self.core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def expect(self, ok, what):
        (self.passes if ok else self.misses).append(what)

    def box(self, name):
        c = self.d["components"][name]
        w, h = self.sizes[c["master"]]["size"]
        if c["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = c["x"] / self.dbu, c["y"] / self.dbu
        return (x, y, x + w, y + h)

    def instances_of(self, master):
        return sorted(n for n, c in self.d["components"].items() if c["master"] == master)

    # UTILIZATION
    def utilization(self):
        if "core_utilization" not in self.s:
            self.passes.append("utilization: no target at this level")
            return
        area = 0.0
        for name, c in self.d["components"].items():
            cell = self.sizes.get(c["master"])
            if cell is None:
                self.misses.append(f"utilization: no LEF size for {c['master']}")
                return
            if "SPACER" in cell["class"] or c["master"].startswith(("FILLER", "DECAP")):
                continue
            area += cell["size"][0] * cell["size"][1]
        x0, y0, x1, y1 = self.core
        util = area / ((x1 - x0) * (y1 - y0))
        target, tolerance = number(self.s, "core_utilization"), number(self.s, "utilization_tolerance")
        self.expect(abs(util - target) <= tolerance,
                    f"utilization {100 * util:.1f}% against {100 * target:.0f}% +/- {100 * tolerance:.0f}")

    # MACROS
    def on_grid(self, name):
        x0, y0 = self.box(name)[:2]
        site_x = (x0 - self.core[0]) / 0.054
        row_y = (y0 - self.core[1]) / 0.27
        return abs(site_x - round(site_x)) < 1e-3 and abs(row_y - round(row_y)) < 1e-3

    def keepout(self, name, halo):
        """The macro and its halo, clipped to the core, lie inside one hard placement blockage."""
        x0, y0, x1, y1 = self.box(name)
        want = (max(x0 - halo, self.core[0]), max(y0 - halo, self.core[1]),
                min(x1 + halo, self.core[2]), min(y1 + halo, self.core[3]))
        for b in self.d["blockages"]:
            if b["soft"] or b["density"] is not None:
                continue
            bx0, by0, bx1, by1 = (v / self.dbu for v in b["box"])
            if bx0 <= want[0] + 1e-3 and by0 <= want[1] + 1e-3 and bx1 >= want[2] - 1e-3 and by1 >= want[3] - 1e-3:
                return True
        return False

    def pins_face(self, name):
        """Compass side of the macro that holds its signal pins (the master's west edge)."""
        orient = self.d["components"][name]["orient"]
        return "E" if orient in FLIPPED_X else "W"

    def banks(self):
        master = self.s["bank_master"]
        banks = self.instances_of(master)
        self.expect(len(banks) == 8, f"macros: {len(banks)} instances of {master}, 8 planned")
        halo = number(self.s, "macro_halo")
        middle = (self.die[0] + self.die[2]) / 2
        for name in banks:
            x0, y0, x1, y1 = self.box(name)
            side = "W" if x1 < middle else "E"
            flush = abs(x0 - self.core[0]) < 0.06 if side == "W" else abs(x1 - self.core[2]) < 0.06
            self.expect(flush, f"macros: {name} flush with the core's {side} edge")
            facing = "E" if side == "W" else "W"
            self.expect(self.pins_face(name) == facing, f"macros: {name} pins face the middle ({facing})")
            self.expect(self.on_grid(name), f"macros: {name} on the placement grid")
            self.expect(self.keepout(name, halo), f"keep-outs: {name} inside a hard blockage with its halo")
        for column in ("W", "E"):
            count = sum(1 for n in banks if (self.box(n)[2] < middle) == (column == "W"))
            self.expect(count == 4, f"macros: {count} banks in the {column} column, 4 planned")

    def top_macros(self):
        parts = self.s["partition_instances"].split()
        boxes = []
        for name in parts:
            if name not in self.d["components"]:
                self.misses.append(f"macros: partition {name} missing")
                return
            boxes.append(self.box(name))
        for a, b in zip(boxes, boxes[1:]):
            self.expect(abs(a[1] - b[1]) < 1e-3, "macros: partitions in one row")
            channel = b[0] - a[2]
            self.expect(0 <= channel <= number(self.s, "channel_max") + 1e-3,
                        f"macros: channel of {channel:.2f} um, at most {self.s['channel_max']}")
        self.expect(all(self.d["components"][n]["orient"] == "N" for n in parts), "macros: partitions unturned")
        halo = number(self.s, "macro_halo")
        west_edge = boxes[0][0]
        tables = self.instances_of(self.s["table_master"])
        self.expect(len(tables) == 4, f"macros: {len(tables)} focus tables, 4 planned")
        for name in tables:
            self.expect(self.box(name)[2] <= west_edge, f"macros: {name} in the west column")
            self.expect(self.pins_face(name) == "E", f"macros: {name} pins face east")
            self.expect(self.on_grid(name), f"macros: {name} on the placement grid")
            self.expect(self.keepout(name, halo), f"keep-outs: {name} inside a hard blockage with its halo")
        for name in parts:
            self.expect(self.keepout(name, halo), f"keep-outs: {name} inside a hard blockage with its halo")

    # ROWS
    def rows(self):
        least = number(self.s, "row_min_width")
        short = [r for r in self.d["rows"] if r[2] / self.dbu < least - 1e-3]
        self.expect(not short, f"rows: {len(short)} row pieces under {least} um")
        macros = [n for n, c in self.d["components"].items()
                  if self.sizes.get(c["master"], {}).get("class", "").startswith("BLOCK")]
        halo = number(self.s, "macro_halo")
        overlapping = 0
        for x, y, width in self.d["rows"]:
            rx0, ry0 = x / self.dbu, y / self.dbu
            rx1, ry1 = rx0 + width / self.dbu, ry0 + 0.27
            for name in macros:
                mx0, my0, mx1, my1 = self.box(name)
                if rx0 < mx1 + halo - 1e-3 and rx1 > mx0 - halo + 1e-3 and ry0 < my1 + halo - 1e-3 \
                        and ry1 > my0 - halo + 1e-3:
                    overlapping += 1
        self.expect(overlapping == 0, f"rows: {overlapping} rows within a macro's halo")

        # rows must start right at each memory's pin edge, where its logic and hold buffers go
        memories = [n for n in macros if self.d["components"][n]["master"]
                    in (self.s.get("bank_master"), self.s.get("table_master"))]
        for name in memories:
            mx0, my0, mx1, my1 = self.box(name)
            edge = mx1 + halo if self.pins_face(name) == "E" else mx0 - halo
            facing = 0
            for x, y, width in self.d["rows"]:
                rx0, ry0 = x / self.dbu, y / self.dbu
                rx1 = rx0 + width / self.dbu
                near = rx0 if self.pins_face(name) == "E" else rx1
                if abs(near - edge) < 0.3 and my0 <= ry0 < my1:
                    facing += 1
            rows_beside = (my1 - my0) / 0.27
            self.expect(facing >= 0.8 * rows_beside,
                        f"rows: {facing} rows at {name}'s pin edge, about {rows_beside:.0f} expected")

    # PINS
    def pin_side(self, shapes):
        x0, y0, x1, y1 = self.die
        sides = set()
        for layer, sx0, sy0, sx1, sy1 in shapes:
            sx0, sy0, sx1, sy1 = (v / self.dbu for v in (sx0, sy0, sx1, sy1))
            for edge, hit in (("W", sx0 <= x0 + 1e-3), ("E", sx1 >= x1 - 1e-3),
                              ("S", sy0 <= y0 + 1e-3), ("N", sy1 >= y1 - 1e-3)):
                if hit:
                    sides.add(edge)
        return sides

    def pins(self):
        sides = dict(zip(tcl_words(self.s["pin_sides"])[0::2],
                         [tcl_words(p) for p in tcl_words(self.s["pin_sides"])[1::2]]))
        horizontal, vertical = self.s["pin_layer_horizontal"], self.s["pin_layer_vertical"]
        wrong_side, wrong_layer, unplaced, sided = [], [], [], 0
        for name, pin in self.d["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = next((s for s, patterns in sides.items()
                         if any(fnmatch_plain(name, p) for p in patterns)), None)
            if side is None:
                wrong_side.append(f"{name} (no side)")
                continue
            if not pin["shapes"]:
                unplaced.append(name)
                continue
            sided += 1
            edge = EDGE_OF_SIDE[side]
            if self.pin_side(pin["shapes"]) != {edge}:
                wrong_side.append(name)
            layer = horizontal if edge in "WE" else vertical
            if any(s[0] != layer for s in pin["shapes"]):
                wrong_layer.append(name)
        self.expect(not unplaced, f"pins: {len(unplaced)} unplaced {unplaced[:5]}")
        self.expect(not wrong_side, f"pins: {len(wrong_side)} off their side {wrong_side[:5]}")
        self.expect(not wrong_layer, f"pins: {len(wrong_layer)} off their edge's layer {wrong_layer[:5]}")
        self.passes.append(f"pins: {sided} signal pins checked")

    def pin_table(self, path):
        """Every signal pin where the level's frozen pin table puts it: layer, centre and size."""
        table, header = {}, None
        for number, line in enumerate(open(path), 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["pin", "layer", "x_um", "y_um", "width_um", "height_um", "status"]:
                    raise ValueError(f"{path}:{number}: header {line.strip()!r}")
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: not a pin line: {line.strip()!r}")
            table[fields[0]] = (fields[1], *(float(v) for v in fields[2:6]))
        if not table:
            raise ValueError(f"{path}: no pins")
        signal = {n: p for n, p in self.d["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        missing = sorted(set(table) - set(signal))
        extra = sorted(set(signal) - set(table))
        moved = []
        for name in sorted(set(table) & set(signal)):
            layer, x, y, w, h = table[name]
            shapes = signal[name]["shapes"]
            if len(shapes) != 1:
                moved.append(name)
                continue
            slayer, x0, y0, x1, y1 = shapes[0]
            x0, y0, x1, y1 = (v / self.dbu for v in (x0, y0, x1, y1))
            if (slayer != layer or abs((x0 + x1) / 2 - x) > 5e-4 or abs((y0 + y1) / 2 - y) > 5e-4
                    or abs(x1 - x0 - w) > 5e-4 or abs(y1 - y0 - h) > 5e-4):
                moved.append(name)
        self.expect(not missing, f"pin table: {len(missing)} tabled pins not in the layout {missing[:5]}")
        self.expect(not extra, f"pin table: {len(extra)} layout pins not in the table {extra[:5]}")
        self.expect(not moved, f"pin table: {len(moved)} pins off their table position {moved[:5]}")
        if not (missing or extra or moved):
            self.passes.append(f"pin table: {len(table)} pins at their table positions")

    def pin_centre(self, name):
        layer, x0, y0, x1, y1 = self.d["pins"][name]["shapes"][0]
        return ((x0 + x1) / 2 / self.dbu, (y0 + y1) / 2 / self.dbu)

    def partition_clock(self):
        x, _ = self.pin_centre("clk")
        middle = (self.die[0] + self.die[2]) / 2
        self.expect(abs(x - middle) <= 0.1, f"pins: clk at x {x:.3f}, centre {middle:.3f}")

    def top_pins(self):
        parts = [self.box(n) for n in self.s["partition_instances"].split()]
        gap = (parts[1][2] + parts[2][0]) / 2
        x, _ = self.pin_centre("clk")
        self.expect(abs(x - gap) <= 0.1, f"pins: clk at x {x:.3f}, under the gap at {gap:.3f}")
        bits = int(self.s["sample_element_bits"])
        per_part = int(self.s["sample_elements_per_partition"])
        last, outside, disorder = None, [], 0
        for element in range(per_part * len(parts)):
            xs = [self.pin_centre(f"smp_data[{element * bits + b}]")[0] for b in range(bits)]
            part = parts[element // per_part]
            if min(xs) < part[0] or max(xs) > part[2]:
                outside.append(element)
            if last is not None and min(xs) < last:
                disorder += 1
            last = max(xs)
        self.expect(not outside, f"pins: sample elements outside their partition's span {outside[:5]}")
        self.expect(disorder == 0, f"pins: {disorder} sample elements out of west-to-east order")

    # LAYERS
    def layers(self):
        routing = self.limits.get("routing", {})
        top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
        self.expect(self.s["top_routing_layer"] == top,
                    f"layers: flow routes to {self.s['top_routing_layer']}, limit {top}")
        self.expect(self.s["supply_pin_layer"] == supply,
                    f"layers: supply pins on {self.s['supply_pin_layer']}, limit {supply}")
        order = [f"M{i}" for i in range(1, 10)]
        for net in ("VDD", "VSS"):
            pin = self.d["pins"].get(net)
            self.expect(pin is not None and {s[0] for s in pin["shapes"]} == {supply},
                        f"layers: {net} pins on {supply}")
            used = {l for l in self.d["special"].get(net, set()) if l in order}
            self.expect(used and max(order.index(l) for l in used) == order.index(supply),
                        f"layers: {net} grid tops out on {supply} ({sorted(used)})")
        high = [n for n, p in self.d["pins"].items() if p["use"] not in ("POWER", "GROUND")
                and any(order.index(s[0]) > order.index(top) for s in p["shapes"] if s[0] in order)]
        self.expect(not high, f"layers: {len(high)} signal pins above {top}")

    # SCAN
    def scan(self, chains):
        twins = tcl_words(self.s["scan_flops"])
        plain = [twins[i] for i in range(0, len(twins), 2)]
        scan = [twins[i] for i in range(1, len(twins), 2)]
        patterns = tcl_words(self.s.get("scan_excluded", ""))
        kept = {n for n, c in self.d["components"].items()
                if c["master"].startswith(tuple(plain)) and any(fnmatch.fnmatchcase(n, p) for p in patterns)}
        left = [n for n, c in self.d["components"].items() if c["master"].startswith(tuple(plain)) and n not in kept]
        unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(n, p) for n in kept)]
        self.expect(not unmatched, f"scan: {len(unmatched)} patterns of scan_excluded match no plain register {unmatched}")
        if patterns:
            self.passes.append(f"scan: {len(kept)} registers kept out of the chains by the settings")
        # Spare flops stand outside the chains with their scan pins tied, and are checked by the spare check.
        flops = {n for n, c in self.d["components"].items()
                 if c["master"].startswith(tuple(scan)) and not n.startswith("spare_")}
        spares = sum(n.startswith("spare_") and c["master"].startswith(tuple(scan))
                     for n, c in self.d["components"].items())
        self.passes.append(f"scan: {spares} spare flops left out of the chains")
        self.expect(not left, f"scan: {len(left)} flops not swapped {left[:3]}")
        self.expect(len(flops) > 0, f"scan: {len(flops)} scan flops")
        pin_net = {}
        drivers = {}
        for net, conns in self.d["nets"].items():
            for inst, pin in conns:
                pin_net[(inst, pin)] = net
                if inst == "PIN":
                    drivers.setdefault(net, ("PIN", pin))
                elif pin in ("Y", "QN", "GCLK", "L", "H") or pin.startswith("scan_out["):
                    drivers[net] = (inst, pin)
        loose = 0
        for flop in flops:
            net, inversions = pin_net.get((flop, "SE")), 0
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None or driver[0] == "PIN":
                    break
                master = self.d["components"][driver[0]]["master"]
                if master.startswith("INV"):
                    inversions += 1
                elif not master.startswith(("BUF", "HB")):
                    driver = None
                    break
                net = pin_net.get((driver[0], "A"))
            if driver != ("PIN", "scan_en") or inversions % 2:
                loose += 1
        self.expect(loose == 0, f"scan: {loose} scan enables not driven from scan_en through buffers")
        if not chains:
            self.passes.append("scan: chains not judged (unstitched until after global placement)")
            return
        self.chains(flops, pin_net, drivers)

    def chains(self, flops, pin_net, drivers):
        """Trace each chain from scan_out back to scan_in, through buffers, inverters and blocks' own chain k."""
        ports = sorted((n for n in self.d["pins"] if n.startswith("scan_out[")),
                       key=lambda n: int(n[9:-1]))
        seen = set()
        for port in ports:
            k = port[9:-1]
            net, length, inverters, blocks = self.d["pins"][port]["net"], 0, 0, []
            while True:
                driver = drivers.get(net)
                if driver is None:
                    self.misses.append(f"scan: chain {k} undriven at net {net}")
                    break
                inst, pin = driver
                if inst == "PIN":
                    self.expect(pin == f"scan_in[{k}]", f"scan: chain {k} starts at {pin} after {length} flops, "
                                f"{inverters} inverters, blocks {list(reversed(blocks))}")
                    break
                master = self.d["components"][inst]["master"]
                if inst in flops:
                    if inst in seen:
                        self.misses.append(f"scan: {inst} twice in the chains")
                        break
                    seen.add(inst)
                    length += 1
                    net = pin_net.get((inst, "SI"))
                elif pin == f"scan_out[{k}]" and self.sizes.get(master, {}).get("class", "").startswith("BLOCK"):
                    blocks.append(inst)
                    net = pin_net.get((inst, f"scan_in[{k}]"))
                elif master.startswith(("BUF", "INV", "HB")):
                    inverters += master.startswith("INV")
                    net = pin_net.get((inst, "A"))
                else:
                    self.misses.append(f"scan: chain {k} passes {master} {inst}")
                    break
        self.expect(len(seen) == len(flops), f"scan: {len(seen)} of {len(flops)} scan flops on chains")

    def band(self):
        """Cell density in each bank's hold-buffer band stays near the band's limit."""
        limit = number(self.s, "hold_band_density") / 100
        width, halo = number(self.s, "hold_band"), number(self.s, "macro_halo")
        banks = self.instances_of(self.s["bank_master"])
        if not banks:
            return
        boxes = [self.box(n) for n in banks]
        middle = (self.die[0] + self.die[2]) / 2
        for column in ("W", "E"):
            group = [b for b in boxes if (b[2] < middle) == (column == "W")]
            if not group:
                continue
            y0, y1 = min(b[1] for b in group), max(b[3] for b in group)
            if column == "W":
                x0 = max(b[2] for b in group) + halo
                x1 = x0 + width
            else:
                x1 = min(b[0] for b in group) - halo
                x0 = x1 - width
            area = 0.0
            for c in self.d["components"].values():
                if c["status"] != "PLACED":
                    continue
                w, h = self.sizes[c["master"]]["size"]
                cx0, cy0 = c["x"] / self.dbu, c["y"] / self.dbu
                ox = max(0.0, min(cx0 + w, x1) - max(cx0, x0))
                oy = max(0.0, min(cy0 + h, y1) - max(cy0, y0))
                area += ox * oy
            density = area / ((x1 - x0) * (y1 - y0))
            self.expect(density <= limit + 0.10,
                        f"keep-outs: {column} hold band {100 * density:.0f}% full, limit {100 * limit:.0f}% + 10")


def fnmatch_plain(name, pattern):
    """Tcl's string match for the patterns the settings use (only '*')."""
    return re.fullmatch(".*".join(re.escape(p) for p in pattern.split("*")), name) is not None


def main():
    parser = argparse.ArgumentParser(description="Hold a layout and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition abstract")
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    settings = read_settings(args.settings)
    masters = tcl_words(settings["macro_masters"])
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, m + ".lef") for m in masters] + args.lef
    sizes = read_lef_sizes(lefs)
    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
    with open(limits_path, "rb") as f:
        limits = tomllib.load(f)
    design = read_def(args.def_file)

    check = Checker(args.level, settings, design, sizes, limits)
    steps = [check.utilization, check.rows, check.pins, check.layers, lambda: check.scan(args.chains)]
    if "bank_master" in settings:
        steps += [check.banks, check.partition_clock, check.band]
    if "partition_instances" in settings:
        steps += [check.top_macros, check.top_pins]
    if "pin_table" in settings:
        table_path = os.path.join(os.path.dirname(os.path.abspath(args.settings)), settings["pin_table"])
        pin_table = lambda: check.pin_table(table_path)
        pin_table.__name__ = "pin_table"
        steps.append(pin_table)
    for step in steps:
        try:
            step()
        except (KeyError, IndexError, ValueError, TypeError, OSError) as error:
            check.misses.append(f"{getattr(step, '__name__', 'scan')}: could not be judged ({error!r})")

    for line in check.passes:
        print("ok    ", line)
    for line in check.misses:
        print("MISS  ", line)
    print(f"{args.level} floorplan check: {len(check.passes)} met, {len(check.misses)} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
