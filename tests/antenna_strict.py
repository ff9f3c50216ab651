#!/usr/bin/env python3
"""Antenna ratios across hardened block edges, by a stricter form of the kit's deck.

The kit's antenna deck counts a net as protected when a diode joins it on any
layer, also one that only a higher metal reaches. The form made here counts a
diode only from the layer on which it joins the net, so a gate in a slice that
a top-level wire reaches before its diode is seen. The deck is edited at run
time into the output folder; no copy of it is kept in the repository.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

# the edits, each of which must match the kit's deck exactly as many times as given
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)


def make_deck(kit_deck, out_deck, floor):
    text = kit_deck.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"antenna_strict: '{old}' found {found} times in {kit_deck}, {count} expected")
        text = text.replace(old, new)
    text, found = SCRIPT_DIR.subn(f"  script_dir = '{kit_deck.parent}'", text)
    if found != 1:
        sys.exit(f"antenna_strict: script_dir set {found} times in {kit_deck}, once expected")

    # a lower reporting floor lists nets below the limit too, with their ratios
    if floor is not None:
        old = "ant_b_ratio = drc_rules['Ant_b'].to_f"
        if text.count(old) != 1:
            sys.exit(f"antenna_strict: '{old}' not found once in {kit_deck}")
        text = text.replace(old, f"ant_b_ratio = {floor:.1f}")
    out_deck.write_text(text)


# the cumulative metal ratio that each metal rule judges
RULE_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VALUE = re.compile(r"^\[#(\w+)\] float: ([-0-9.e+]+)$")


def read_items(report):
    """Rule name, cell and named values of every marker in the report database."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        sys.exit(f"antenna_strict: {report}: {error}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        for value in item.iter("value"):
            match = VALUE.match((value.text or "").strip())
            if match:
                values[match.group(1)] = float(match.group(2))
        items.append((category, cell, values))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=220.0,
                        help="highest metal-to-gate ratio that may stand without a diode")
    parser.add_argument("--floor", type=float, default=None,
                        help="report metal ratios from this value up, to see the nets below the limit")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", default=None, help="judge an existing report database, run nothing")
    args = parser.parse_args()

    # the deck resolves relative paths against the layout's folder
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(args.report).resolve() if args.report else out / "antenna.lyrdb"

    if not args.report:
        if not args.gds or not args.top:
            sys.exit("antenna_strict: a GDS and --top are needed unless --report is given")
        kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
        gds = pathlib.Path(args.gds).resolve()
        if not gds.is_file():
            sys.exit(f"antenna_strict: no GDS at {args.gds}")
        deck = out / "antenna_strict.drc"
        make_deck(kit, deck, args.floor)
        report.unlink(missing_ok=True)
        start = time.time()
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={out / 'antenna.log'}"]
        with open(out / "klayout.out", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - start) / 60
        print(f"antenna_strict: deck ran {minutes:.1f} min, exit {status}")
        if status != 0:
            sys.exit(f"antenna_strict: klayout exit {status}, see {out / 'klayout.out'}")

    if not report.is_file():
        sys.exit(f"antenna_strict: no report database at {report}")
    items = read_items(report)

    # every metal marker must carry the ratio that its rule judged, or the report is not understood
    worst = {}
    over = []
    for category, cell, values in items:
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.e") and layer in RULE_RATIO:
            key = RULE_RATIO[layer]
            if key not in values:
                sys.exit(f"antenna_strict: marker of {category} in {cell} without {key}")
            ratio = values[key]
            worst[category] = max(worst.get(category, (0.0, "")), (ratio, cell))
            if ratio > args.limit:
                over.append((category, cell, ratio))
        else:
            worst.setdefault(category, (float("nan"), cell))
            over.append((category, cell, float("nan")))

    lines = [f"markers {len(items)}"]
    for category in sorted(worst):
        count = sum(1 for item in items if item[0] == category)
        ratio, cell = worst[category]
        lines.append(f"{category}: {count} markers, worst ratio {ratio:.1f} in {cell}")
    for category, cell, ratio in over[:10]:
        lines.append(f"over: {category} in {cell}, ratio {ratio:.1f}")
    lines.append(f"over {args.limit:.0f}: {len(over)}")
    text = "\n".join(lines)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    if over:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
