#!/usr/bin/env python3
import argparse
import math
import os
import sys

SITE = 0.48
ROW = 3.78
SIDE_MARGIN = 0.48
END_MARGIN = 0.84

# slice floorplan
HALO = 4.0
PIN_HALO = 12.0
CHANNEL = 40.0
POCKET_CLEARANCE = 20.0

# top floorplan
EDGE_MARGIN = 10.0
SLICE_CHANNEL = 40.0
ROW_KEEPOUT = 5.0
BANK_STRIP = 20.0
BANK_END_COLUMN = 60.0
BANK_HALO = 10.0
PASS_FENCE = 120.0


def lef_size(path, macro):
    name = None
    with open(os.path.expandvars(path)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name == macro and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"outline: no SIZE of {macro} in {path}")


def free_length(start, end, intervals):
    covered = 0.0
    cursor = start
    for left, right in sorted(intervals):
        left, right = max(left, cursor), min(right, end)
        if right > left:
            covered += right - left
            cursor = right
    return end - start - covered


def row_area(rows, obstacles):
    free = 0.0
    for x1, y, x2 in rows:
        overlapping = [(box[0], box[2]) for box in obstacles if box[1] < y + ROW - 1e-6 and box[3] > y + 1e-6]
        free += free_length(x1, x2, overlapping) * ROW
    return free


def slice_macros(count, width, height, length, depth):
    """SRAM boxes with their halos, in core coordinates, as the slice's macro script places them."""
    right_column = count == 4
    top_x = width - length - (depth + CHANNEL if right_column else 0.0)
    places = [("MX", depth + CHANNEL, 0.0), ("R0", top_x, height - depth), ("R90", 0.0, 0.0)]
    if right_column:
        places.append(("R270", width - depth, height - length))
    boxes = []
    for orient, x, y in places:
        turned = orient in ("R90", "R270")
        dx, dy = (depth, length) if turned else (length, depth)
        left, bottom, right, top = x - HALO, y - HALO, x + dx + HALO, y + dy + HALO
        extra = PIN_HALO - HALO
        if orient == "MX":
            top += extra
        elif orient == "R0":
            bottom -= extra
        elif orient == "R90":
            right += extra
        else:
            left -= extra
        boxes.append((orient, (max(left, 0.0), max(bottom, 0.0), min(right, width), min(top, height)),
                      (x, y, x + dx, y + dy)))
    return boxes


def slice_outline(count, sites, rows, length, depth):
    width, height = sites * SITE, rows * ROW
    boxes = slice_macros(count, width, height, length, depth)
    free = row_area([(0.0, index * ROW, width) for index in range(rows)], [box for _, box, _ in boxes])
    spine_sram = next(place for orient, _, place in boxes if orient == "MX")
    pocket = width - spine_sram[2] - 2 * POCKET_CLEARANCE
    top_sram = next(place for orient, _, place in boxes if orient == "R0")
    band = top_sram[1] - spine_sram[3] - 2 * PIN_HALO
    return {"width": width, "height": height, "free": free, "pocket": pocket, "band": band}


def top_outline(slice_width, slice_height, spine, bank_width, bank_height):
    die_width = 2 * slice_width + SLICE_CHANNEL + 2 * EDGE_MARGIN
    die_height = 2 * slice_height + spine + 2 * EDGE_MARGIN
    # the floorplan snaps the core to whole sites and to rows counted from the die's corner
    core_left = math.ceil(EDGE_MARGIN / SITE - 1e-9) * SITE
    core_right = math.floor((die_width - EDGE_MARGIN) / SITE + 1e-9) * SITE
    core_bottom = math.ceil(EDGE_MARGIN / ROW - 1e-9) * ROW
    core_top = die_height - EDGE_MARGIN
    spine_bottom = EDGE_MARGIN + slice_height
    north_y = die_height - EDGE_MARGIN - slice_height
    bank_top = north_y - BANK_STRIP
    bank_y = core_bottom + math.floor((bank_top - bank_height - core_bottom) / ROW) * ROW
    obstacles = []
    for x in (core_left + BANK_END_COLUMN, core_right - BANK_END_COLUMN - bank_width):
        x = round(x / SITE) * SITE
        obstacles.append((x - BANK_HALO, bank_y - BANK_HALO, x + bank_width + BANK_HALO, north_y))
    rows = []
    y = core_bottom
    while y + ROW <= core_top + 1e-6:
        if y >= spine_bottom + ROW_KEEPOUT and y + ROW <= north_y - ROW_KEEPOUT:
            rows.append((core_left, y, core_right))
        y += ROW
    under_banks = bank_y - BANK_HALO - spine_bottom

    # the pass-through fences of the top's placement script: the spine's ends
    # beside the banks and 120 um at its middle
    middle = (core_left + core_right) / 2
    fences = [(core_left, obstacles[0][0]), (middle - PASS_FENCE / 2, middle + PASS_FENCE / 2),
              (obstacles[1][2], core_right)]
    fenced = sum(row_area([(max(x1, left), y, min(x2, right)) for x1, y, x2 in rows], obstacles)
                 for left, right in fences)
    return {"die_width": die_width, "die_height": die_height, "free": row_area(rows, obstacles),
            "fenced": fenced, "under_banks": under_banks}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--srams", type=int, required=True, help="SRAMs in a slice")
    parser.add_argument("--slice-cells", type=float, required=True, help="slice cell area at the start of placement, um2")
    parser.add_argument("--top-cells", type=float, required=True, help="top cell area at the start of placement, um2")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--bank", default="RM_IHPSG13_1P_1024x64_c2_bm_bist")
    parser.add_argument("--fence-cells", type=float,
                        help="cell area in the top's pass-through fences, um2; with it the fences count as taken")
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--min-pocket", type=float, default=120.0, help="port pocket width, um")
    parser.add_argument("--min-band", type=float, default=150.0, help="rows between the unturned SRAMs, um")
    parser.add_argument("--out", help="make include to write")
    args = parser.parse_args()

    length, depth = lef_size(args.sram_lef, args.sram)
    bank_width, bank_height = lef_size(args.bank_lef, args.bank)

    # each slice height of whole rows, at the narrowest width of whole sites
    # that keeps the cells within the utilization
    candidates = []
    lowest = math.ceil((length + HALO) / ROW)
    for rows in range(lowest, lowest + 80):
        sites = math.ceil((depth + CHANNEL + length + 2 * POCKET_CLEARANCE) / SITE)
        while True:
            shape = slice_outline(args.srams, sites, rows, length, depth)
            if args.slice_cells <= args.utilization * shape["free"]:
                break
            sites += 1
        if shape["pocket"] < args.min_pocket or shape["band"] < args.min_band:
            continue
        slice_width = shape["width"] + 2 * SIDE_MARGIN
        slice_height = shape["height"] + 2 * END_MARGIN

        # the spine of whole rows that holds the top's cells within the utilization
        spine_rows = math.ceil((BANK_STRIP + bank_height + BANK_HALO + 2 * ROW_KEEPOUT) / ROW)
        while True:
            top = top_outline(slice_width, slice_height, spine_rows * ROW, bank_width, bank_height)
            open_area = top["free"] - (top["fenced"] if args.fence_cells is not None else 0.0)
            open_cells = args.top_cells - (args.fence_cells or 0.0)
            if open_cells <= args.utilization * open_area and top["under_banks"] >= 20.0:
                break
            spine_rows += 1
        aspect = top["die_width"] / top["die_height"]
        candidates.append((abs(aspect - args.aspect), rows, sites, shape, spine_rows, top, aspect))

    _, rows, sites, shape, spine_rows, top, aspect = min(candidates, key=lambda entry: entry[0])
    slice_width = shape["width"] + 2 * SIDE_MARGIN
    slice_height = shape["height"] + 2 * END_MARGIN
    die_area = top["die_width"] * top["die_height"] / 1e6
    if die_area > 7.0:
        sys.exit(f"outline: die {die_area:.3f} mm2 over the 7 mm2 allocation")

    report = [
        f"slice core {shape['width']:.2f} x {shape['height']:.2f} um ({sites} sites, {rows} rows)",
        f"slice die {slice_width:.2f} x {slice_height:.2f} um, {slice_width * slice_height / 1e6:.4f} mm2",
        f"slice placeable {shape['free']:.0f} um2, cells {args.slice_cells:.0f} um2, "
        f"utilization {100 * args.slice_cells / shape['free']:.1f}%",
        f"port pocket {shape['pocket']:.2f} um, band between unturned SRAMs {shape['band']:.2f} um",
        f"spine {spine_rows * ROW:.2f} um ({spine_rows} rows), rows under the banks {top['under_banks']:.2f} um",
        f"spine placeable {top['free']:.0f} um2, cells {args.top_cells:.0f} um2, "
        f"utilization {100 * args.top_cells / top['free']:.1f}%",
        f"outside the pass-through fences ({top['fenced']:.0f} um2) "
        f"{100 * (args.top_cells - (args.fence_cells or 0.0)) / (top['free'] - top['fenced']):.1f}%",
        f"die {top['die_width']:.2f} x {top['die_height']:.2f} um, {die_area:.3f} mm2, aspect {aspect:.3f}:1",
    ]
    print("\n".join(f"outline: {line}" for line in report))

    if args.out:
        with open(args.out, "w") as out:
            out.write("# written by flow/common/outline.py (make bins6_outline)\n")
            out.write("\n".join(f"# {line}" for line in report) + "\n")
            out.write(f"SLICE_DIE_AREA = 0 0 {slice_width:.2f} {slice_height:.2f}\n")
            out.write(f"SLICE_CORE_AREA = {SIDE_MARGIN:.2f} {END_MARGIN:.2f} "
                      f"{SIDE_MARGIN + shape['width']:.2f} {END_MARGIN + shape['height']:.2f}\n")
            out.write(f"TOP_DIE_AREA = 0 0 {top['die_width']:.2f} {top['die_height']:.2f}\n")
            out.write(f"TOP_CORE_AREA = {EDGE_MARGIN:.0f} {EDGE_MARGIN:.0f} {top['die_width'] - EDGE_MARGIN:.2f} "
                      f"{top['die_height'] - EDGE_MARGIN:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
