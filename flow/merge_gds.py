import os
import sys

import pya


def main():
    # -rd values from the command line arrive as globals
    words = {name: globals()[name] for name in ("def_file", "lyt", "lefs", "gds_files", "out", "top")}
    lefs = [os.path.abspath(path) for path in words["lefs"].split()]
    gds_files = [os.path.abspath(path) for path in words["gds_files"].split()]

    # LEF paths are given whole, because the technology's own are relative to the DEF's folder.
    technology = pya.Technology()
    technology.load(words["lyt"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(words["def_file"], options)
    top = layout.cell(words["top"])
    if top is None:
        sys.exit(f"merge_gds: no cell {words['top']} in {words['def_file']}")

    # CELL LAYOUTS
    # Cells met again in a later file, such as the cells inside a block's own GDS, keep their first layout.
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in gds_files:
        layout.read(path, merge)
    # Library cells that the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_ghost_cell())
    for name in empty:
        print(f"merge_gds: no layout for {name}")

    # PINS ON DRAWN METAL
    # The DEF's pin shapes land on the pin purpose alone, so a wire of the level above could stop at a pin
    # without touching metal. Each top-level pin shape is copied onto its layer's drawing purpose.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"merge_gds: {copied} pin shapes copied to drawing layers")

    # No dates are written, so that the same layout gives the same file and a sign-off report that names
    # its hash still holds for a GDS merged again.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(words["out"], save)
    print(f"merge_gds: wrote {words['out']}, {len(empty)} cells without layout")


main()
