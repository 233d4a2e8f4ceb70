import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# STYLE
# Kit layer name: frame colour, fill colour, dither pattern (0 solid, 1 hollow, 3 coarse dots), frame width
# in pixels. Layers not listed are hidden, which takes out the supply layers above M7 (V7, M8, V8, M9, V9),
# any pad layer, the vias and the device layers. The list runs from the bottom of the drawing to its top.
# The cell outlines are dotted and drawn over the routing, so that both show where the cells are dense.
STYLE = [
    ("M1", 0x1c2026, 0x1c2026, 0, 0),
    ("M2", 0x222a33, 0x222a33, 0, 0),
    ("M3", 0x26302b, 0x26302b, 0, 0),
    ("SUPPLY", 0x30343c, 0x30343c, 0, 0),
    ("M4", 0x2a5590, 0x2a5590, 0, 0),
    ("M5", 0x904828, 0x904828, 0, 0),
    ("M6", 0x307838, 0x307838, 0, 0),
    ("M7", 0x908020, 0x908020, 0, 0),
    ("BOUNDARY", 0xc0c8d0, 0xc0c8d0, 3, 0),
    ("DIEAREA", 0xffffff, 0xffffff, 1, 2),
    ("PIN", 0xff50ff, 0xff50ff, 0, 4),
    ("SPARES", 0x00ffff, 0x00ffff, 1, 3),
]
SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
HIDDEN_CELLS = ("FILLER", "TAPCELL", "DECAP")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a level's merged GDS without its supply layers above M7.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's technology, for its layer map")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of macros that have no layout in the GDS")
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"], help="supply nets, drawn dimmed")
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--width", type=int)
    size.add_argument("--height", type=int)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--spares-def", help="DEF whose spare_* clusters are framed in the picture")
    return parser.parse_args()


def kit_layer_map(lyt):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    needed = [name for name, *_ in STYLE if name not in ("SUPPLY", "PIN", "SPARES")]
    needed += [f"{name}.PIN" for name in SIGNAL_LAYERS]
    missing = [name for name in needed if name not in layers]
    if missing:
        sys.exit(f"gds_image: no {' '.join(missing)} in the layer map of {lyt}")
    return layers


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        origin = (0.0, 0.0)
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, origin = words[1], (0.0, 0.0)
            elif words[0] == "ORIGIN" and name:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and name:
                sizes[name] = (origin, float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def outline_empty_macros(layout, sizes, outline):
    # A macro without layout in the GDS (the SRAMs) gets its LEF outline on the layer that the kit's reader
    # uses for cell outlines. A macro without a LEF size stops the picture rather than leave a hole.
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if cell.name not in sizes:
            missing.append(cell.name)
            continue
        (x, y), width, height = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(-x, -y, width - x, height - y))
        cell.ghost_cell = False
        print(f"gds_image: {cell.name} drawn as its LEF outline, {width} x {height} um")
    if missing:
        sys.exit(f"gds_image: no LEF size for {' '.join(missing)}")


def mark_spares(layout, def_path):
    # Each cluster is framed by the box round its cells' origins, widened so that it shows at picture scale.
    units = 1000.0
    origins = {}
    component = re.compile(r"^\s*-\s+spare_(\d+_\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = component.match(line)
            if found:
                origins.setdefault(found.group(1), []).append((int(found.group(2)) / units, int(found.group(3)) / units))
    if not origins:
        sys.exit(f"gds_image: no spare cells in {def_path}")
    layer = layout.layer(db.LayerInfo("SPARES"))
    top = layout.top_cell()
    for points in origins.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs) + 1.35, max(ys) + 0.27)
        top.shapes(layer).insert(box.enlarged(2.0))
    print(f"gds_image: {len(origins)} spare clusters framed")
    return layer


def split_layers(layout, layers, supply_nets):
    # Routing and pins of M4 to M7 are split by the net name that the DEF reader put on each shape, so
    # the supply can be dimmed. The signal pins of all four layers go onto one layer.
    supply = layout.layer(db.LayerInfo("SUPPLY"))
    pins = layout.layer(db.LayerInfo("PIN"))
    moved = 0
    for name in SIGNAL_LAYERS:
        for source, signal_target in ((layers[name], None), (layers[f"{name}.PIN"], pins)):
            index = layout.find_layer(*source)
            if index is None:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                kept = db.Shapes()
                for shape in shapes.each():
                    is_supply = shape.prop_id != 0 and shape.property(1) in supply_nets
                    target = supply if is_supply else signal_target
                    if target is None:
                        kept.insert(shape)
                    else:
                        cell.shapes(target).insert(shape)
                    moved += is_supply
                shapes.clear()
                shapes.insert(kept)
    print(f"gds_image: {moved} supply shapes on {' '.join(SIGNAL_LAYERS)} dimmed")
    return {"SUPPLY": supply, "PIN": pins}


def main():
    arguments = parse_arguments()
    layers = kit_layer_map(arguments.lyt)

    layout = db.Layout()
    layout.read(arguments.gds)
    outline_empty_macros(layout, macro_sizes(arguments.lef), layout.layer(*layers["DIEAREA"]))
    extra = split_layers(layout, layers, set(arguments.supply))
    if arguments.spares_def:
        extra["SPARES"] = mark_spares(layout, arguments.spares_def)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("drawing-workers", str(arguments.threads))
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)

    # LAYER LIST
    # The kit's layer properties give the names of the drawn layers, restyled and put in drawing order.
    view.load_layer_props(arguments.lyp)
    kit = {}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        kit[(node.source_layer, node.source_datatype)] = node.dup()
        iterator.next()
    view.clear_layers()
    for name, frame, fill, dither, width in STYLE:
        if name == "SPARES" and name not in extra:
            continue
        if name in extra:
            properties = lay.LayerPropertiesNode()
            properties.source = name
        elif layers[name] in kit:
            properties = kit[layers[name]]
        else:
            sys.exit(f"gds_image: no {name} {layers[name]} in {arguments.lyp}")
        properties.frame_color, properties.fill_color = frame, fill
        properties.dither_pattern, properties.width = dither, width
        properties.visible = True
        view.insert_layer(view.end_layers(), properties)

    drawn = {layers[name] for name, *_ in STYLE if name in layers}
    numbers = {number: name for name, number in layers.items()}
    hidden = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        if not info.name and number not in drawn and not layout.top_cell().bbox(index).empty():
            hidden.append(numbers.get(number, "%d/%d" % number))
    print(f"gds_image: not drawn {' '.join(sorted(hidden))}")

    for cell in layout.each_cell():
        if cell.name.startswith(HIDDEN_CELLS):
            view.hide_cell(cell.cell_index(), 0)
    view.max_hier()

    # IMAGE
    # A margin keeps the die outline and the pins on its edge inside the picture.
    die = layout.top_cell().dbbox()
    box = die.enlarged(0.01 * max(die.width(), die.height()))
    if arguments.width:
        width = arguments.width
        height = round(width * box.height() / box.width())
    else:
        height = arguments.height
        width = round(height * box.width() / box.height())
    view.save_image_with_options(arguments.out, width, height, 0, 2, 0, box, False)
    print(f"gds_image: wrote {arguments.out}, {width} x {height} pixels")


main()
