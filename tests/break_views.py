#!/usr/bin/env python3
"""Broken copies of hand-off views: a LEF pin renamed or moved, a GDS shape moved past the outline, an SDC port renamed."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def rename_lef_pin(text, pin):
    renamed, count = re.subn(rf"^(\s*)(PIN|END) {re.escape(pin)}$", rf"\1\2 {pin}_renamed", text, flags=re.M)
    if count != 2:
        raise SystemExit(f"break_views: pin {pin} found {count} times, 2 expected")
    return renamed


def move_lef_pin(text, pin, distance=1.0):
    """Shift every rectangle of one pin by a distance in x."""
    start = re.search(rf"^\s*PIN {re.escape(pin)}$", text, flags=re.M)
    end = re.search(rf"^\s*END {re.escape(pin)}$", text, flags=re.M)
    if not start or not end:
        raise SystemExit(f"break_views: pin {pin} not found")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}RECT {x1 + distance:.3f} {y1:.3f} {x2 + distance:.3f} {y2:.3f} ;"

    body, count = re.subn(r"^(\s*)RECT\s+([-0-9.\s]+?)\s*;", shift, text[start.end():end.start()], flags=re.M)
    if count == 0:
        raise SystemExit(f"break_views: pin {pin} has no RECT")
    return text[:start.end()] + body + text[end.start():]


def rename_sdc_port(text, port):
    renamed, count = re.subn(rf"\[get_ports \{{{re.escape(port)}\}}\]", f"[get_ports {{{port}_renamed}}]", text,
                             count=1)
    if count != 1:
        raise SystemExit(f"break_views: port {port} not found")
    return renamed


def move_shape_out(source, out):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    bottom = top.bbox().bottom
    metal5 = top.shapes(layout.layer(67, 0))
    lowest = min(metal5.each(), key=lambda shape: shape.bbox().bottom, default=None)
    if lowest is None:
        raise SystemExit("break_views: the top cell has no Metal5 shape")
    # the lowest Metal5 shape of the top cell, moved to reach 0.3 um below the outline
    reach = round(0.3 / layout.dbu)
    lowest.transform(db.Trans(0, bottom - reach - lowest.bbox().bottom))
    layout.write(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--lef-pin", help="pin to rename in a LEF")
    fault.add_argument("--lef-move", help="pin whose LEF rectangles move 1 um to the right")
    fault.add_argument("--sdc-port", help="port to rename at its first use in an SDC")
    fault.add_argument("--gds-shape", action="store_true", help="move a Metal5 shape past the bottom edge")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    if args.out.exists() or args.out.is_symlink():
        args.out.unlink()
    if args.gds_shape:
        move_shape_out(args.view, str(args.out))
    else:
        text = Path(args.view).read_text()
        if args.lef_pin:
            text = rename_lef_pin(text, args.lef_pin)
        elif args.lef_move:
            text = move_lef_pin(text, args.lef_move)
        else:
            text = rename_sdc_port(text, args.sdc_port)
        args.out.write_text(text)
    print(f"break_views: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
