#!/usr/bin/env python3
"""Hand-off GDS: the signed top layout, once every macro layout in it is found equal to its own file."""
import argparse
import shutil
import sys

import klayout.db as db


def contents(layout, cell):
    """Shapes, labels and placements of a cell and all cells below it, by cell name.

    Equal shapes count once, and a label by its string and place alone. The top holds the cells that
    both SRAM files share once, with the shapes of both files, and their labels differ only in alignment.
    """
    found = {}
    for index in [*cell.called_cells(), cell.cell_index()]:
        member = layout.cell(index)
        rows = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in member.shapes(layer).each():
                if shape.is_text():
                    rows.add(f"{info.layer}/{info.datatype} text {shape.text_string} {shape.text_trans.disp}")
                else:
                    rows.add(f"{info.layer}/{info.datatype} {shape.polygon}")
        for instance in member.each_inst():
            rows.add(f"place {instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb} "
                     f"{instance.a} {instance.b}")
        found[member.name] = rows
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the top GDS that sign-off read")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=GDS",
                        help="a macro's own layout, which the top must hold unchanged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.gds)
    if len(top.top_cells()) != 1:
        print(f"gds: {args.gds} has top cells {[cell.name for cell in top.top_cells()]}, expected one")
        return 1

    faults = 0
    for entry in args.macro:
        name, _, path = entry.partition("=")
        own = db.Layout()
        own.read(path)
        if not top.has_cell(name) or not own.has_cell(name):
            print(f"gds: FAIL {name} is missing from {args.gds if not top.has_cell(name) else path}")
            faults += 1
            continue
        held = contents(top, top.cell(name))
        drawn = contents(own, own.cell(name))
        differing = sorted(cell for cell in held.keys() | drawn.keys() if held.get(cell) != drawn.get(cell))
        if differing:
            print(f"gds: FAIL {name} differs from {path} in {len(differing)} cells, first {differing[:5]}")
            faults += 1
        else:
            print(f"gds: {name} as in {path}, {len(drawn)} cells")
    if faults:
        return 1

    shutil.copyfile(args.gds, args.out)
    print(f"gds: {args.out} copied from {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
