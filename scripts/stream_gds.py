# ----------------------------------------------------------------------
# stream_gds.py  GDS of a routed DEF with its cells merged
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, blocks last")
    parser.add_argument("--allow-empty", default="", help="cells that have no layout (black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader set-up
    # The LEF files are named with full paths, because the technology
    # file counts its own from the DEF's folder and drops the vias
    # without an error when they are not found there.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    # DEF with placeholders
    # Every cell that the DEF places comes in as an empty placeholder,
    # so that only the real layouts fill it.
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell layouts
    # A layout read later never adds to a cell that is already filled,
    # so a block's copies of the standard cells are dropped in favour of
    # the kit's, which are the same.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    # Top cell alone
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in streamed.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
                print(f"stream: {cell.name} has no layout and stays an empty cell (black box)")
            else:
                print(f"stream: ERROR {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: ERROR {cell.name} is not placed under {args.top}")
            errors += 1

    if errors:
        sys.exit(f"stream: {errors} errors, {args.out} not written")

    streamed.write(args.out)
    print(f"stream: wrote {args.out}, {streamed.cells()} cells")


if __name__ == "__main__":
    main()
