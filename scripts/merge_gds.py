import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # every macro becomes a placeholder that the cells' GDS fills
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if layout.cell(name).is_empty() and not allowed.search(name))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {', '.join(missing[:20])}")

    # cells of the GDS files that the design does not use are left out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in used if layout.cell(name).is_empty())
    layout.write(args.out)
    print(f"merge_gds: {args.out}, {len(used)} cells, empty: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
