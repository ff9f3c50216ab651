#!/usr/bin/env python3
"""Every shape of a layout must lie inside its outline.

The outline comes from the DEF's DIEAREA or from the LEF macro's SIZE and
ORIGIN. The GDS is read flat, with the SRAM and slice layouts that it holds,
and each layer is searched for shapes that reach past the outline.
"""

import argparse
import re
import sys

import klayout.db as db

LAYER_NAMES = {
    (1, 0): "Activ",
    (5, 0): "GatPoly",
    (6, 0): "Cont",
    (8, 0): "Metal1",
    (10, 0): "Metal2",
    (14, 0): "pSD",
    (19, 0): "Via1",
    (29, 0): "Via2",
    (30, 0): "Metal3",
    (31, 0): "NWell",
    (49, 0): "Via3",
    (50, 0): "Metal4",
    (66, 0): "Via4",
    (67, 0): "Metal5",
    (125, 0): "TopVia1",
    (126, 0): "TopMetal1",
    (133, 0): "TopVia2",
    (134, 0): "TopMetal2",
}


class OutlineError(Exception):
    pass


def def_outline(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise OutlineError(f"{path}: no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        raise OutlineError(f"{path}: DIEAREA is not a rectangle")
    scale = int(units.group(1))
    (x1, y1), (x2, y2) = points
    return db.DBox(x1 / scale, y1 / scale, x2 / scale, y2 / scale)


def lef_outline(path, macro):
    text = open(path).read()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise OutlineError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise OutlineError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body.group(1), re.M)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))


def shapes_outside(layout, cell, outline):
    """Per layer: (shapes, overhang in um, box of what lies outside) for every layer that crosses the outline."""
    found = {}
    for index in layout.layer_indexes():
        extent = cell.dbbox_per_layer(index)
        if extent.empty() or outline.contains(extent.p1) and outline.contains(extent.p2):
            continue
        bands = [
            db.DBox(extent.left, extent.bottom, extent.right, outline.bottom),
            db.DBox(extent.left, outline.top, extent.right, extent.top),
            db.DBox(extent.left, extent.bottom, outline.left, extent.top),
            db.DBox(outline.right, extent.bottom, extent.right, extent.top),
        ]
        outside = db.Region()
        for band in bands:
            if band.width() <= 0 or band.height() <= 0:
                continue
            area = band.to_itype(layout.dbu)
            shapes = db.Region(cell.begin_shapes_rec_overlapping(index, area))
            outside += shapes & db.Region(area)
        outside.merge()
        if outside.is_empty():
            continue
        box = outside.bbox().to_dtype(layout.dbu)
        overhang = max(outline.left - box.left, box.right - outline.right,
                       outline.bottom - box.bottom, box.top - outline.top)
        found[index] = (outside.count(), overhang, box)
    return found


def layer_label(layout, index):
    info = layout.get_info(index)
    name = LAYER_NAMES.get((info.layer, info.datatype), "")
    return f"{name} {info.layer}/{info.datatype}".strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is the outline")
    source.add_argument("--lef", help="LEF whose macro SIZE and ORIGIN are the outline")
    parser.add_argument("--cell", help="top cell of the GDS and macro of the LEF (default: the GDS's one top cell)")
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell for cell in layout.top_cells() if args.cell is None or cell.name == args.cell]
        if len(tops) != 1:
            raise OutlineError(f"{args.gds}: top cells {[cell.name for cell in layout.top_cells()]}, expected one")
        cell = tops[0]
        outline = def_outline(args.def_file) if args.def_file else lef_outline(args.lef, cell.name)
    except (OSError, RuntimeError, OutlineError) as error:
        print(f"outline: cannot run: {error}")
        return 2

    found = shapes_outside(layout, cell, outline)
    print(f"outline: {cell.name} {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f} um, "
          f"{len(layout.layer_indexes())} layers")
    for index, (count, overhang, box) in sorted(found.items(), key=lambda item: -item[1][1]):
        print(f"outline: FAIL {layer_label(layout, index)}: {count} shapes past the outline by up to "
              f"{overhang:.3f} um, within {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if found:
        print(f"outline: FAIL {len(found)} layers reach past the outline")
        return 1
    print("outline: PASS every shape lies inside the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
