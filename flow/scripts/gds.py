"""Stream a routed DEF to GDS, with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="*", default=[], help="layouts of cells and blocks, blocks first")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given whole, since the technology file's own list
    # counts from the DEF's folder and a wrong one loses the vias with only
    # a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # Cells that a GDS holds are emptied and filled from it. The first GDS
    # that holds a cell gives it, so a block's copies of the standard cells
    # are the kit's own.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append((path, {cell.name for cell in library.each_cell()}))
    held = set().union(*(names for _, names in libraries)) if libraries else set()
    replaced = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in held:
            cell.clear()
            cell.ghost_cell = True
            replaced.add(cell.name)

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path, names in libraries:
        layout.read(path, merge)
        print(f"merged {path}: {len(names & replaced)} cells used")

    # Library cells that the design does not use are left out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
    allowed = [name for name in empty if args.allow_empty and re.fullmatch(args.allow_empty, name)]
    empty = [name for name in empty if name not in allowed]
    print(f"cells without a layout, left empty: {', '.join(allowed) or 'none'}")
    if empty:
        print(f"error: empty cells after the merge: {', '.join(empty)}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"error: {len(layout.top_cells())} top cells")
        return 1

    # Without a time stamp, the same layout always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
