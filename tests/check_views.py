#!/usr/bin/env python3
"""Hold the hand-off views of a block to each other."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

from check_outline import layer_label, shapes_outside

EXIT_PASS, EXIT_FAIL, EXIT_BROKEN = 0, 1, 2
SDC_SESSION = Path(__file__).with_name("check_sdc.tcl")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# lef

def lef_macro(path, name):
    lines = [line.split("#", 1)[0].split() for line in read_text(path).splitlines()]
    lines = [words for words in lines if words]
    start = next((index for index, words in enumerate(lines) if words[:2] == ["MACRO", name]), None)
    if start is None:
        raise CheckError(f"{path}: no MACRO {name}")
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    layer = None
    blocks = []
    for words in lines[start + 1:]:
        key = words[0]
        if key == "END":
            if len(words) > 1 and words[1] == name and not blocks:
                break
            if not blocks:
                raise CheckError(f"{path}: unexpected {' '.join(words)} in MACRO {name}")
            closed = blocks.pop()
            if closed == "PIN":
                pin = None
        elif key in ("PIN", "PORT", "OBS"):
            blocks.append(key)
            if key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "layers": set(),
                                                          "rects": []})
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and key == "USE":
            pin["use"] = words[1].rstrip(";")
        elif pin is not None and key == "LAYER" and blocks[-1] == "PORT":
            layer = words[1]
            pin["layers"].add(layer)
        elif pin is not None and key == "RECT" and blocks[-1] == "PORT":
            corners = [float(word) for word in words[1:5]]
            pin["rects"].append((layer, db.DBox(*corners)))
        elif pin is not None and key in ("POLYGON", "VIA") and blocks[-1] == "PORT":
            raise CheckError(f"{path}: pin {words} shapes other than RECT are not read")
    else:
        raise CheckError(f"{path}: MACRO {name} has no END")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    x, y = 0.0 - macro["origin"][0], 0.0 - macro["origin"][1]
    macro["outline"] = db.DBox(x, y, x + macro["size"][0], y + macro["size"][1])
    return macro


# liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<group>\w+)\s*\(\s*(?P<group_name>[^)]*?)\s*\)\s*\{
  | (?P<complex>\w+)\s*\((?:"[^"]*"|[^")])*\)\s*;
  | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;
  | (?P<close>\})
""", re.S | re.X)


def liberty_cell(path, name):
    text = read_text(path)
    stack = []
    pins, supplies = {}, {}
    found = False
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: line {line} not understood: {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            stack.append((match.group("group"), match.group("group_name").strip('"')))
            if stack[-1] == ("cell", name):
                found = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("attribute") and len(stack) >= 3 and stack[1] == ("cell", name):
            group, member = stack[-1]
            value = match.group("value").strip('"')
            if group == "pin" and match.group("attribute") == "direction":
                bus = stack[-2][1] if stack[-2][0] == "bus" else None
                pins[member if bus is None or "[" in member else f"{bus}[{member}]"] = value
            elif group == "pg_pin" and match.group("attribute") == "pg_type":
                supplies[member] = value
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not found or not pins:
        raise CheckError(f"{path}: no cell {name} with pins")
    return pins, supplies


# verilog

def verilog_module(path, name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {name}")
    header = {port.strip() for port in match.group(1).split(",") if port.strip()}
    ports, masters = {}, set()
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)", statement)
        if declared:
            direction, high, low, names = declared.groups()
            for port in names.split(","):
                port = port.strip()
                if high is None:
                    ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{bit}]"] = direction
            continue
        instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
            masters.add(instance.group(1))
    if {re.sub(r"\[\d+\]$", "", port) for port in ports} != header:
        raise CheckError(f"{path}: the ports of module {name} and their declarations differ")
    return ports, masters


# checks

def compare_pins(label, pins, reference):
    print(f"pins: {label} has {len(pins)} signal pins")
    faults = []
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    if missing:
        faults.append(f"pins: FAIL {label} lacks {len(missing)} of the LEF's pins: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"pins: FAIL {label} has {len(extra)} pins that the LEF lacks: {' '.join(extra[:8])}")
    if turned:
        faults.append(f"pins: FAIL {label} differs from the LEF in direction at {' '.join(turned[:8])}")
    return faults


def check_gds(path, macro, name, masters):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [name]:
        return [f"layout: FAIL {path} has top cells {[cell.name for cell in tops]}, expected {name}"]
    faults = []
    empty = sorted(master for master in masters
                   if not layout.has_cell(master) or layout.cell(master).bbox().empty())
    if empty:
        faults.append(f"layout: FAIL no layout for {len(empty)} masters of the netlist: {' '.join(empty[:8])}")
    print(f"layout: {name} holds {len(masters) - len(empty)} of the netlist's {len(masters)} masters")
    outline = macro["outline"]
    found = shapes_outside(layout, tops[0], outline)
    for index, (count, overhang, box) in sorted(found.items(), key=lambda item: -item[1][1]):
        faults.append(f"outline: FAIL {layer_label(layout, index)}: {count} shapes past the outline by up to "
                      f"{overhang:.3f} um, within {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    print(f"outline: {name} {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f} um, "
          f"{len(layout.layer_indexes())} layers, {len(found)} reach past it")
    return faults


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's pin shapes and pin labels, from the flow's layer map."""
    shapes, labels = {}, {}
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) != 4:
            continue
        name, purposes, number, datatype = words
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            shapes[name] = (int(number), int(datatype))
    if not shapes or not labels:
        raise CheckError(f"{path}: no pin layers found")
    return shapes, labels


def check_pin_shapes(path, macro, layer_map):
    """Each LEF pin rectangle has a GDS pin shape of the same box on its layer, and each pin a label inside one."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    top = layout.top_cells()[0]
    shapes_of, labels_of = layer_map
    boxes, texts = {}, {}
    for layer in {layer for pin in macro["pins"].values() for layer, _ in pin["rects"]}:
        if layer not in shapes_of or layer not in labels_of:
            raise CheckError(f"no pin shape or label layer for {layer} in the layer map")
        index = layout.find_layer(*shapes_of[layer])
        boxes[layer] = set()
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    box = shape.dbbox()
                    boxes[layer].add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        index = layout.find_layer(*labels_of[layer])
        texts[layer] = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    texts[layer].append((shape.text_string, shape.text_dpos))

    faults = []
    missing, unlabelled, rects = [], [], 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in pin["rects"]:
            rects += 1
            key = (round(rect.left, 3), round(rect.bottom, 3), round(rect.right, 3), round(rect.top, 3))
            if key not in boxes[layer]:
                missing.append(f"{name} {layer} {key[0]:.3f} {key[1]:.3f} {key[2]:.3f} {key[3]:.3f}")
        if not any(text == name and rect.contains(position)
                   for layer, rect in pin["rects"] for text, position in texts[layer]):
            unlabelled.append(name)
    if missing:
        faults.append(f"pins: FAIL {len(missing)} LEF pin rectangles have no GDS pin shape of the same box: "
                      f"{'; '.join(missing[:4])}")
    if unlabelled:
        faults.append(f"pins: FAIL {len(unlabelled)} LEF pins have no GDS label inside their shapes: "
                      f"{' '.join(unlabelled[:8])}")
    print(f"pins: {rects} LEF pin rectangles of {len(macro['pins'])} pins compared with the GDS pin shapes and labels")
    return faults


def check_sdc_text(path, derate):
    faults = []
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*(source|read_sdc)\b", line) or re.search(r"mean_arrival|mean_clock_arrival|\benv\(", line):
            faults.append(f"sdc: FAIL {path.name} line {number} needs more than the netlist: {line.strip()[:60]}")
    for side, value in (("early", 1 - derate), ("late", 1 + derate)):
        if not re.search(rf"^set_timing_derate -{side} {value:.2f}0*\s*$", text, re.M):
            faults.append(f"sdc: FAIL {path.name} lacks set_timing_derate -{side} {value:.2f} on cells and nets")
    return faults


def run_sdc_session(reader, sdc, corner, libraries, netlists, top, work):
    log = work / f"{sdc.stem}_{corner}_{Path(reader).name}.log"
    environment = dict(os.environ, CHECK_SDC=str(sdc), CHECK_LIBERTY=" ".join(libraries),
                       CHECK_NETLISTS=" ".join(str(netlist) for netlist in netlists), CHECK_TOP=top)
    try:
        with open(log, "w") as output:
            status = subprocess.run([reader, "-exit", "-no_init", str(SDC_SESSION)], stdout=output,
                                    stderr=subprocess.STDOUT, env=environment, timeout=900).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{reader} on {sdc.name}: {error}")
    lines = log.read_text().splitlines()
    label = f"{sdc.name} at {corner} in {Path(reader).name}"
    if "check_sdc: reading" not in lines:
        raise CheckError(f"{label}: the netlists were not read (exit {status}), see {log}")
    start = lines.index("check_sdc: reading")
    said = [line for line in lines[start + 1:] if re.search(r"\b(warning|error)\b", line, re.I)]
    if said or "check_sdc: timed" not in lines or status != 0:
        shown = said[:3] or [f"exit {status}, see {log}"]
        return [f"sdc: FAIL {label}: {line}" for line in shown] + \
            ([f"sdc: FAIL {label}: {len(said) - 3} more"] if len(said) > 3 else [])
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=Path, help="folder of the views")
    parser.add_argument("--top", required=True, help="the block's name")
    parser.add_argument("--corner", action="append", required=True, help="corner of the models, NAME.lib")
    parser.add_argument("--sdc", action="append", required=True, help="file name of each mode's SDC")
    parser.add_argument("--netlist", action="append", required=True,
                        help="file name of each netlist, the top's first")
    parser.add_argument("--library", action="append", required=True, metavar="CORNER=FILE",
                        help="a library of the cells and macros below the netlists, at a corner")
    parser.add_argument("--reader", action="append", required=True, help="timer that reads each SDC")
    parser.add_argument("--supply", action="append", default=[], metavar="PIN:LAYER",
                        help="a supply pin that the LEF must have on this layer")
    parser.add_argument("--derate", type=float, default=0.05, help="OCV derate that each SDC must carry")
    parser.add_argument("--layer-map", required=True, type=Path,
                        help="the flow's GDS layer map, for the layers of pin shapes and labels")
    parser.add_argument("--work", type=Path, help="folder for the session logs (default: a temporary one)")
    args = parser.parse_args()

    faults = []
    try:
        views = args.dir
        macro = lef_macro(views / f"{args.top}.lef", args.top)
        lef_pins = {name: pin["direction"] for name, pin in macro["pins"].items()
                    if pin["use"] not in ("POWER", "GROUND")}
        lef_supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        print(f"pins: {args.top}.lef has {len(lef_pins)} signal pins and supplies {' '.join(sorted(lef_supplies))}")

        for entry in args.supply:
            name, _, layer = entry.partition(":")
            if name not in lef_supplies:
                faults.append(f"pins: FAIL {args.top}.lef has no supply pin {name}")
            elif layer not in macro["pins"][name]["layers"]:
                faults.append(f"pins: FAIL {args.top}.lef has {name} on {sorted(macro['pins'][name]['layers'])}, "
                              f"not on {layer}")

        for corner in args.corner:
            model = f"{args.top}_{corner}.lib"
            pins, supplies = liberty_cell(views / model, args.top)
            faults += compare_pins(model, pins, lef_pins)
            if sorted(supplies) != sorted(lef_supplies):
                faults.append(f"pins: FAIL {model} has supplies {sorted(supplies)}, the LEF {sorted(lef_supplies)}")

        ports, masters = verilog_module(views / args.netlist[0], args.top)
        faults += compare_pins(f"module {args.top} of {args.netlist[0]}", ports, lef_pins)

        faults += check_gds(views / f"{args.top}.gds", macro, args.top, masters)
        faults += check_pin_shapes(views / f"{args.top}.gds", macro, read_layer_map(args.layer_map))

        libraries = {}
        for entry in args.library:
            corner, _, path = entry.partition("=")
            libraries.setdefault(corner, []).append(path)
        netlists = [views / name for name in args.netlist]
        with tempfile.TemporaryDirectory() as scratch:
            work = args.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            for name in args.sdc:
                sdc = views / name
                faults += check_sdc_text(sdc, args.derate)
                for corner, paths in libraries.items():
                    for reader in args.reader:
                        faults += run_sdc_session(reader, sdc, corner, paths, netlists, args.top, work)
            print(f"sdc: {len(args.sdc)} files, {len(libraries)} corners, {len(args.reader)} readers")
    except (CheckError, ValueError, IndexError) as error:
        print(f"views: cannot run: {error}")
        return EXIT_BROKEN

    for fault in faults:
        print(fault)
    if faults:
        print(f"views: FAIL {len(faults)} faults")
        return EXIT_FAIL
    print("views: PASS")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
