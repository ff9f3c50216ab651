#!/usr/bin/env python3
"""Nets whose pins or wires differ between two DEFs of one design, and their wire length by layer.

usage: layer_report.py START.def FINAL.def"""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    nets = {}
    units = 1000
    with open(path) as source:
        text = source.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in section.split(";")[1:]:
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])))
        lengths = defaultdict(float)
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(segment)
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x_value = px if x == "*" else float(x)
                    y_value = py if y == "*" else float(y)
                    lengths[layer] += (abs(x_value - px) + abs(y_value - py)) / units
                    previous = (x_value, y_value)
                else:
                    previous = (float(x), float(y))
        routing = re.sub(r"\s+", " ", block[block.find("ROUTED"):]) if "ROUTED" in block else ""
        nets[name] = (pins, routing, dict(lengths))
    return nets


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    start, final = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    rewired = [name for name in final if name not in start or final[name][0] != start[name][0]]
    rerouted = [name for name in final if name in start and final[name][0] == start[name][0]
                and final[name][1] != start[name][1]]
    if not final or not start:
        print("layer_report: no nets read", file=sys.stderr)
        sys.exit(1)
    print(f"nets with new pins or new: {len(rewired)}")
    print(f"nets with their pins kept and new wires: {len(rerouted)}")
    for label, names in (("new pins", rewired), ("new wires", rerouted)):
        layers = defaultdict(lambda: [0, 0.0, 0.0])
        for name in names:
            after = final[name][2]
            before = start[name][2] if name in start else {}
            for layer in set(after) | set(before):
                if after.get(layer, 0.0) != before.get(layer, 0.0):
                    entry = layers[layer]
                    entry[0] += 1
                    entry[1] += before.get(layer, 0.0)
                    entry[2] += after.get(layer, 0.0)
        for layer in sorted(layers):
            count, before, after = layers[layer]
            print(f"{label}: {layer}: {count} nets, {before:.1f} um before, {after:.1f} um after")


if __name__ == "__main__":
    main()
