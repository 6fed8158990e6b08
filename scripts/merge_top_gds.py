"""Stream the top's routed DEF to GDS with the cell layouts and the layouts
of its hardened blocks merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_block(layout, name, path, scratch):
    """Fill the empty cell NAME of LAYOUT from the block's own GDS.

    The block's vias are renamed, so that they cannot merge with the top's
    vias of the same name. Its standard cells are dropped in favour of those
    already read from the kit.
    """
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        sys.exit(f"error: {path} holds no cell {name}")
    tops = [cell.name for cell in block.top_cells()]
    if tops != [name]:
        sys.exit(f"error: {path} has top cells {tops}, expected {name} alone")
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{name}_{cell.name}"
    renamed = f"{scratch}.{name}.gds"
    block.write(renamed)

    # A ghost cell is always filled by a later read, while every cell that
    # already has content keeps it.
    layout.cell(name).ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    try:
        layout.read(renamed, options)
    finally:
        os.remove(renamed)
    if layout.cell(name).is_empty():
        sys.exit(f"error: {name} stayed empty after reading {path}")
    print(f"merged {name} from {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="+", default=[], metavar="NAME=GDS")
    parser.add_argument("--empty", default="", help="cells that may stay without layout")
    args = parser.parse_args()

    # Every LEF is given by its full path, because the technology's own paths
    # count from the DEF's folder and vias would go missing with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"error: {args.def_file} holds no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # the DEF's view of each cell and block gives way to its layout
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for item in args.block:
        name, _, path = item.partition("=")
        if not layout.has_cell(name):
            sys.exit(f"error: {args.def_file} places no block {name}")
        read_block(layout, name, path, args.out)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.empty) if args.empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != args.top:
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays a black box")
            else:
                print(f"error: {cell.name} has no layout in any GDS given")
                errors += 1
        if "$" in cell.name:
            print(f"error: {cell.name} is a second copy of a cell")
            errors += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"error: {cell.name} is placed nowhere in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"error: {errors} faults, {args.out} not written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # no build date in the headers, so that a rebuild gives the same bytes
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
