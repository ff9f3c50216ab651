#!/usr/bin/env python3
"""Broken copies of hand-off views: a LEF pin renamed, a GDS shape moved past the outline, an SDC port renamed."""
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
        args.out.write_text(rename_lef_pin(text, args.lef_pin) if args.lef_pin else rename_sdc_port(text, args.sdc_port))
    print(f"break_views: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
