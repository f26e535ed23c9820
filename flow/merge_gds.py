"""Streams a routed DEF to GDS with the cells' own layouts put in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF PATHS
    # The technology file names its LEF files relative to the DEF's folder,
    # which loses the vias of a DEF read from anywhere else, so the files
    # are given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"no cell {args.design} in {args.def_file}")

    # CELL LAYOUTS
    # Cells made from LEF are emptied, so that the GDS read next fills them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # CHECKS
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.design).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.name == args.design:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"cell {cell.name} has no layout and is allowed to be empty")
            else:
                print(f"ERROR cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is not placed in {args.design}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    output.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
