"""Stream a routed DEF to GDS, with the standard cells' own layout merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cell name patterns that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE KIT'S LAYER MAP
    # The technology's LEF paths are relative to where it was installed, so
    # the LEFs are given here with full paths.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {len(tops)}")
    top = tops[0]

    # CELL LAYOUT
    # The DEF reader draws each cell from its LEF abstract. Those shapes are
    # cleared, the vias kept, and the kit's GDS fills the cells by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])} ({len(empty)} in all)")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    # No timestamps, so that the same DEF always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
