"""Stream a routed DEF to GDS with the cells' and macros' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader takes a relative LEF path from the DEF's folder, and makes a
    # macro that it can't find an empty dummy of no size, which puts every
    # flipped instance of it a cell height off. So every LEF must exist and
    # is named by its full path.
    missing = [name for name in args.lef if not os.path.isfile(name)]
    if missing:
        print(f"error: no LEF {' '.join(missing)}")
        return 1
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # cells read from LEF are emptied, so that the GDS of each replaces its abstract
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # A hardened block's GDS holds its own vias and a copy of the kit's cells.
    # Read on top of this layout, a via of the same name as one of this DEF's
    # but of other shapes took the shapes of both, and the kit's cells got
    # every shape twice. This DEF's vias are renamed where a GDS uses the
    # name, and each GDS replaces the cells that it defines.
    defined = set()
    for gds in args.gds:
        source = db.Layout()
        source.read(gds)
        defined.update(cell.name for cell in source.each_cell())
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_") and cell.name in defined:
            layout.rename_cell(cell.cell_index(), f"{args.top}_{cell.name}")
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        return 1

    merged.write(args.out)
    print(f"wrote {args.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
