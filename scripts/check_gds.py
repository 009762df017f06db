"""Read a level's GDS back as chip integration would, and print its VIEW line."""

import argparse
import os
import re
import sys

import klayout.db as db


def def_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    raise ValueError(f"no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the one top cell expected")
    parser.add_argument("--def", dest="def_file", required=True, help="the stage's DEF, whose die the GDS must fill")
    parser.add_argument("--child", action="append", default=[], help="a partition that must be merged in")
    args = parser.parse_args()
    name = os.path.basename(args.gds)

    try:
        layout = db.Layout()
        layout.read(args.gds)
        die = def_die(args.def_file)
    except Exception as error:
        print(f"VIEW {name} FAIL cannot read: {error}")
        return 1

    # TOP CELL AND OUTLINE
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, expected {args.top} alone")
    else:
        box = layout.top_cell().dbbox()
        gaps = [abs(box.left - die.left), abs(box.bottom - die.bottom), abs(box.right - die.right), abs(box.top - die.top)]
        if max(gaps) > layout.dbu / 2:
            faults.append(f"bounding box {box} is not the die {die} of {args.def_file}")

    # PARTITIONS
    merged = []
    for child in args.child:
        cell = layout.cell(child)
        if cell is None or cell.is_empty():
            faults.append(f"no layout of {child}")
            continue
        count = sum(1 for instance in layout.top_cell().each_inst() if instance.cell_index == cell.cell_index())
        if count == 0:
            faults.append(f"no instance of {child} in {args.top}")
        merged.append(f"{count} x {child}")

    if faults:
        print(f"VIEW {name} FAIL {'; '.join(faults)}")
        return 1
    detail = f"top cell {args.top}, {layout.cells()} cells, {die.width():.3f} x {die.height():.3f} um, the die of {args.def_file}"
    if merged:
        detail += f", with {', '.join(merged)} merged"
    print(f"VIEW {name} PASS {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
