#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def cell_names(path):
    library = db.Layout()
    library.read(str(path))
    return {cell.name for cell in library.each_cell()}


def block_names(path):
    library = db.Layout()
    library.read(str(path))
    return {cell.name for cell in library.top_cells()}


def read_def(def_file, technology, lefs):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--black-boxes", default="^$", help="cells that have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks")
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # cells become instances of their own layouts; the LEF shapes are dropped first
    drawn = set()
    for gds in args.cells:
        drawn |= cell_names(gds)
    blocks = set()
    for gds in args.blocks:
        blocks |= block_names(gds)
    black_boxes = re.compile(args.black_boxes)
    boxes, missing = set(), set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in drawn:
            cell.clear()
        elif cell.name in blocks:
            cell.clear()
            cell.ghost_cell = True
        elif black_boxes.match(cell.name):
            cell.clear()
            boxes.add(cell.name)
        else:
            missing.add(cell.name)
    if missing:
        sys.exit(f"{args.def_file}: no layout for {', '.join(sorted(missing))}")
    for gds in args.cells:
        layout.read(gds)

    # a block brings the kit's cells and the vias again, and those already read are kept;
    # only the block's own empty cell takes the new layout
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.blocks:
        layout.read(gds, skip)
    empty = [cell.name for cell in layout.each_cell() if cell.name in blocks and cell.is_empty()]
    if empty:
        sys.exit(f"{args.def_file}: the block layouts left {', '.join(sorted(empty))} empty")

    # the libraries' cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # the pin shapes are copied onto the drawn metal, so that a wire of the level above that
    # ends on a pin joins the metal under it in the rule checks
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn_layer = layout.layer(info.layer, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(index))
        top.shapes(drawn_layer).insert(pins)
        copied += pins.count()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(list(top.each_child_cell()))} cells under {args.top}, "
          f"black boxes {', '.join(sorted(boxes)) or 'none'}, {copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()
