#!/usr/bin/env python3
"""Copy a layout with one Metal5 shape reaching 0.3 um past the outline's lower edge."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
extent = top.dbbox()
metal5 = layout.layer(67, 0)
top.shapes(metal5).insert(db.DBox(extent.center().x, -0.3, extent.center().x + 2.0, 1.0))
layout.write(args.out)
