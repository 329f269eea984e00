"""Stream a level's DEF to GDS and merge in the layouts of its cells and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="*", default=[], help="GDS of the library cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks, each with its own top cell")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay without layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    # The reader looks for relative LEF paths in the DEF's folder, and a LEF it misses only
    # costs a warning, so every path is made absolute.
    lef_files = [os.path.abspath(path) for path in args.lef]
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Library cells
    # The DEF reader leaves each LEF macro as an empty ghost cell, which a GDS read fills.
    for path in args.cells:
        layout.read(path)

    # Hardened blocks
    # A block's GDS holds the library cells again. Those are skipped, so that its instances
    # use the cells already read, while its own top cell fills the ghost of its macro.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.blocks:
        layout.read(path, block_options)
        print(f"block layout from {path}")

    # Cells outside the design
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Cells still without layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.cell_index() != top.cell_index()
        and not (allowed and allowed.fullmatch(cell.name))
    )
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty)}")

    # Pins as metal
    # The DEF reader puts the level's pins on the pin datatype alone. The shapes are
    # copied to the drawing datatype, so that a wire at the next level up that ends on a
    # pin meets metal, and the checks trace through it.
    pin_datatype = options.lefdef_config.pins_datatype
    routing_datatype = options.lefdef_config.routing_datatype
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        metal = layout.layer(info.layer, routing_datatype)
        top.shapes(metal).insert(top.shapes(index))

    layout.write(args.output)
    print(f"wrote {args.output}: {top.name} with {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
