# ----------------------------------------------------------------------------
# gds_merge.py : stream the routed DEF out with the cell layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and LEF/DEF options of the platform, with the LEFs named in
    # full, since the technology file finds its own relative to the DEF
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Cell views from LEF are emptied and filled again from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Macros without a layout stay as empty black boxes; any other empty cell
    # is an error
    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    boxes = 0
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            boxes += 1
            print(f"gds_merge: black box {cell.name}")
        else:
            errors += 1
            print(f"gds_merge: ERROR no layout for {cell.name}")
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            errors += 1
            print(f"gds_merge: ERROR orphan cell {cell.name}")
    if errors:
        sys.exit(f"gds_merge: {errors} errors")

    merged.write(args.out)
    print(f"gds_merge: {merged.cells()} cells, {boxes} black boxes")
    print(f"gds_merge: wrote {args.out}")


if __name__ == "__main__":
    main()
