"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may stay without layout")
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so every LEF
    # is given by its full path, or the vias go missing with only a warning.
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

    # the DEF's view of each cell gives way to its layout
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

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
