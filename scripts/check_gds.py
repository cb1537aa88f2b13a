#!/usr/bin/env python3
# ===========================================================================
# check_gds.py : merged top GDS read back with KLayout
# ===========================================================================

import argparse
import sys

import klayout.db as kdb


def instance_count(cell, child_name):
    count = 0
    for inst in cell.each_inst():
        if inst.cell.name == child_name:
            count += inst.size() if inst.is_regular_array() else 1
    return count


def check(args):
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return [f"cannot read {args.gds}: {error}"]

    faults = []

    # One top cell, the design itself
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops or 'none'}, not just {args.top}")
        return faults
    top = layout.top_cell()

    # Partitions merged in
    count = instance_count(top, args.block)
    if count != args.count:
        faults.append(f"{args.top} holds {count} instances of {args.block}, not {args.count}")
    block = layout.cell(args.block)
    if block is None:
        faults.append(f"no cell {args.block}")
    else:
        if block.is_ghost_cell() or block.is_empty():
            faults.append(f"{args.block} has no layout")
        elif block.child_cells() == 0:
            faults.append(f"{args.block} holds no cells")
        width = block.dbbox().width()
        height = block.dbbox().height()
        if args.size and (width + 1e-3 < args.size[0] or height + 1e-3 < args.size[1]):
            faults.append(f"{args.block} spans {width:.3f} x {height:.3f} um, less than its outline "
                          f"{args.size[0]} x {args.size[1]} um")

    # Every other cell has a layout of its own, except the abstract macros
    for cell in layout.each_cell():
        if cell.name in args.abstract:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            faults.append(f"cell {cell.name} is empty")
    for name in args.abstract:
        if layout.cell(name) is not None and not layout.cell(name).is_empty():
            faults.append(f"abstract macro {name} has a layout, so it must not be listed as abstract")

    print(f"check_gds: {args.gds}: top {args.top}, {count} x {args.block}, "
          f"{layout.cells()} cells, abstract {', '.join(args.abstract) or 'none'}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--abstract", action="append", default=[])
    args = parser.parse_args()

    faults = check(args)
    for fault in faults:
        print(f"check_gds: FAIL, {fault}")
    if not faults:
        print("check_gds: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
