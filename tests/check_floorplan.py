#!/usr/bin/env python3
import argparse
import re
import sys

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TURNED = {"R90", "R270", "MXR90", "MYR90"}

TOP = {
    "utilization": (0.59, 0.65),
    "aspect": (1.1, 1.3),
    "die_mm2": 7.0,
    "channel_um": 40.0,
    "slice_orient": {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"},
    "bank_orient": {"R0", "MY"},
    "bank_strip_um": 20.0,
    "pin_sides": [
        ("ev_*", "N"), ("clk_core", "N"), ("rst_n", "N"),
        ("pt_in*", "W"), ("clk_pt", "W"), ("rst_pt_n", "W"),
        ("pt_out*", "E"),
        ("host_*", "S"), ("shot_*", "S"), ("phase_*", "S"), ("scan_*", "S"), ("test_mode", "S"),
    ],
    "chains": 20,
    "max_routing_layer": "TopMetal1",
    "supply_layer": "TopMetal2",
}

SLICE = {
    "utilization": (0.59, 0.65),
    "sram_turns": (2, 2),
    "pocket_um": 430.0,
    "chains": 4,
    "max_routing_layer": "Metal5",
    "supply_layer": "TopMetal1",
}

# Three SRAMs leave out the right-hand turned one. The pins lie right of the
# spine-edge SRAM, whose right edge stands 945.74 um into the 1,137.12 um die.
SLICE_THREE_SRAMS = dict(SLICE, sram_turns=(2, 1), pocket_um=192.0)


def fnmatch(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "supply_layers": set(),
              "regions": [], "grouped": set()}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, count_y))
    statements = []
    buffer = []
    for line in text.splitlines():
        stripped = line.strip()
        header = re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|REGIONS|GROUPS)\s+\d+\s*;", stripped)
        if header:
            section = header.group(1)
            continue
        if section and stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            statements.append((section, " ".join(buffer)))
            buffer = []
    for section, statement in statements:
        words = statement.split()
        if section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            entry = {"master": words[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units,
                             orient=ORIENT_NAMES[place.group(4)])
            design["components"][words[1]] = entry
        elif section == "PINS" and words[0] == "-":
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            design["pins"][words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            }
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT" and "+ SOFT" not in statement \
                and "+ PARTIAL" not in statement:
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append(tuple(int(value) / units for value in rect.groups()))
        elif section == "NETS" and words[0] == "-":
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = pairs
        elif section == "REGIONS" and words[0] == "-":
            for rect in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["regions"].append(tuple(int(value) / units for value in rect.groups()))
        elif section == "GROUPS" and words[0] == "-":
            design["grouped"].update(word for word in statement.split("+")[0].split()[2:])
        elif section == "SPECIALNETS" and words[0] == "-":
            design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*include\s+(\S+)", line)
            if include:
                read_config(include.group(1), settings)
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                value = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), name.group(0)),
                               match.group(2).strip())
                settings[match.group(1)] = value
    return settings


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(rect, component, macros):
    width, height = macros[component["master"]]["size"]
    x1, y1, x2, y2 = rect
    orient = component["orient"]
    if orient == "R180":
        x1, y1, x2, y2 = width - x2, height - y2, width - x1, height - y1
    elif orient == "MY":
        x1, x2 = width - x2, width - x1
    elif orient == "MX":
        y1, y2 = height - y2, height - y1
    return (component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2)


def free_length(start, end, intervals):
    covered = 0.0
    cursor = start
    for left, right in sorted(intervals):
        left, right = max(left, cursor), min(right, end)
        if right > left:
            covered += right - left
            cursor = right
    return end - start - covered


def utilization(design, macros, row_height, fences=None):
    obstacles = list(design["blockages"])
    grouped = set()
    if fences is not None:
        obstacles += fences["regions"]
        grouped = fences["grouped"]
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or name in grouped:
            continue
        if master["class"] == "BLOCK":
            obstacles.append(placed_box(component, macros))
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    free = 0.0
    for x1, y, x2, _ in design["rows"]:
        overlapping = [(box[0], box[2]) for box in obstacles if box[1] < y + row_height - 1e-6 and box[3] > y + 1e-6]
        free += free_length(x1, x2, overlapping) * row_height
    return cell_area / free if free else float("inf"), cell_area, free


def covered(box, rectangles, step=2.0):
    x1, y1, x2, y2 = box
    x = x1 + step / 2
    while x < x2:
        y = y1 + step / 2
        while y < y2:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles):
                return False
            y += step
        x += step
    return True


def chain_present(design, index):
    scan_inputs = {"SCD", "SI", "scan_in"}
    scan_outputs = {"Q", "Q_N", "scan_out"}
    nets_of = {}
    for net, pairs in design["nets"].items():
        for instance, pin in pairs:
            nets_of.setdefault(instance, {})[pin] = net

    def is_buffer(instance):
        master = design["components"].get(instance, {}).get("master", "")
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def reaches(port, wanted, forward):
        net = nets_of.get("PIN", {}).get(port)
        for _ in range(16):
            if net is None:
                return False
            pins = [(instance, pin) for instance, pin in design["nets"][net] if instance != "PIN"]
            if any(re.sub(r"\[\d+\]$", "", pin) in wanted for instance, pin in pins if not is_buffer(instance)):
                return True
            through = [instance for instance, pin in pins if is_buffer(instance) and (pin == "A") == forward]
            if not through:
                return False
            pins_of = nets_of[through[0]]
            net = pins_of.get("A") if not forward else pins_of.get("X", pins_of.get("Y"))
        return False

    return reaches(f"scan_in[{index}]", scan_inputs, True) and reaches(f"scan_out[{index}]", scan_outputs, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "slice"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--start", help="design at the start of placement, for utilization")
    parser.add_argument("--config", required=True)
    parser.add_argument("--frozen-outline", action="store_true",
                        help="the outline is that of an earlier release, so only the upper bound of utilization binds")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--srams", type=int, choices=[3, 4], default=4, help="SRAMs in a slice")
    parser.add_argument("--fences", action="store_true",
                        help="utilization outside the placed design's fences, without the cells held in them")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    if args.level == "top":
        rules = TOP
    else:
        rules = SLICE_THREE_SRAMS if args.srams == 3 else SLICE
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    check(not missing, f"every master has a LEF ({', '.join(missing[:3]) or 'all found'})")
    unplaced = [name for name, c in design["components"].items() if c["status"] not in ("PLACED", "FIXED", "FIRM")]
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    # utilization
    start = read_def(args.start) if args.start else design
    row_height = next((m["size"][1] for m in macros.values() if m["class"] == "CORE"), 3.78)
    low, high = rules["utilization"]
    ratio, cells, free = utilization(start, macros, row_height, design if args.fences else None)
    if args.fences:
        check(low <= ratio <= high, f"utilization {100 * ratio:.1f}% ({cells:.0f} of {free:.0f} um2) outside "
                                    f"{len(design['regions'])} fences, target 62%")
    elif args.frozen_outline:
        check(ratio <= high, f"utilization {100 * ratio:.1f}% ({cells:.0f} of {free:.0f} um2), "
                             f"at most {100 * high:.0f}% in the outline of an earlier release")
    else:
        check(low <= ratio <= high, f"utilization {100 * ratio:.1f}% ({cells:.0f} of {free:.0f} um2), target 62%")

    # routing layers
    check(settings.get("MAX_ROUTING_LAYER") == rules["max_routing_layer"],
          f"signal routing ends at {settings.get('MAX_ROUTING_LAYER')}, target {rules['max_routing_layer']}")
    check(rules["supply_layer"] in design["supply_layers"], f"supply straps on {rules['supply_layer']}")

    # scan chains
    for index in range(rules["chains"]):
        check(chain_present(design, index), f"scan chain {index} joins scan_in[{index}] to scan_out[{index}]")

    x1, y1, x2, y2 = design["die"]
    die_width, die_height = x2 - x1, y2 - y1
    if args.level == "top":
        top_checks(design, macros, settings, rules, check, die_width, die_height)
    else:
        slice_checks(design, macros, rules, check, die_width)

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


def top_checks(design, macros, settings, rules, check, die_width, die_height):
    aspect = die_width / die_height
    low, high = rules["aspect"]
    check(low <= aspect <= high, f"aspect {aspect:.3f}:1, near 1.2:1")
    area = die_width * die_height / 1e6
    check(area <= rules["die_mm2"], f"die {die_width:.0f} x {die_height:.0f} um, {area:.2f} mm2 within {rules['die_mm2']}")

    slices = {n: c for n, c in design["components"].items() if c["master"] == "edh_slice"}
    check(len(slices) == 4, f"four slices ({len(slices)})")
    for name, orient in rules["slice_orient"].items():
        found = slices.get(name, {}).get("orient")
        check(found == orient, f"{name} is {found}, target {orient}")
    if len(slices) != 4:
        return
    boxes = {n: placed_box(c, macros) for n, c in slices.items()}

    # channels and margins
    west = sorted((b for b in boxes.values() if b[0] < die_width / 2), key=lambda b: b[1])
    east = sorted((b for b in boxes.values() if b[0] >= die_width / 2), key=lambda b: b[1])
    keepouts = []
    for left, right in zip(west, east):
        width = right[0] - left[2]
        check(0 < width <= rules["channel_um"], f"channel between slices {width:.1f} um, at most {rules['channel_um']:.0f}")
        keepouts.append(("channel", (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
    core = [float(value) for value in settings["CORE_AREA"].split()]
    slices_left = min(b[0] for b in boxes.values())
    slices_right = max(b[2] for b in boxes.values())
    slices_bottom = min(b[1] for b in boxes.values())
    slices_top = max(b[3] for b in boxes.values())
    keepouts.append(("south margin", (core[0], core[1], core[2], slices_bottom)))
    keepouts.append(("north margin", (core[0], slices_top, core[2], core[3])))
    keepouts.append(("west margin", (core[0], core[1], slices_left, core[3])))
    keepouts.append(("east margin", (slices_right, core[1], core[2], core[3])))
    for name, box in keepouts:
        check(covered(box, design["blockages"]), f"{name} is a placement blockage")

    # result banks
    banks = {n: c for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_1P_1024x64")}
    check(len(banks) == 2, f"two result banks ({len(banks)})")
    north_bottom = min(b[1] for b in boxes.values() if b[1] > die_height / 2)
    pockets = []
    for name, component in slices.items():
        rects = [transform(r[1:], component, macros) for pin, shapes in macros["edh_slice"]["pins"].items()
                 if pin not in ("VDD", "VSS") for r in shapes]
        pockets.append((min(r[0] for r in rects), max(r[2] for r in rects)))
    for name, component in banks.items():
        check(component["orient"] in rules["bank_orient"], f"{name} is {component['orient']}, pins facing down")
        box = placed_box(component, macros)
        clear = all(box[2] <= left or box[0] >= right for left, right in pockets)
        check(clear, f"{name} clear of the slices' port pockets")
        strip = north_bottom - box[3]
        check(strip >= rules["bank_strip_um"], f"{name} leaves {strip:.1f} um above it, at least {rules['bank_strip_um']:.0f}")
        check(covered((box[0], box[3], box[2], north_bottom), design["blockages"]), f"strip above {name} is blocked")

    # pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in rules["pin_sides"] if fnmatch(pattern, name)), None)
        if pin["at"] is None or side is None:
            wrong.append(f"{name} unplaced or of no known side")
            continue
        x, y = pin["at"]
        distances = {"W": x, "E": die_width - x, "S": y, "N": die_height - y}
        found = min(distances, key=distances.get)
        if found != side:
            wrong.append(f"{name} on {found}, not {side}")
    check(not wrong, f"pins on their sides ({'; '.join(wrong[:4]) or 'all'})")


def slice_checks(design, macros, rules, check, die_width):
    srams = [c for c in design["components"].values() if c["master"].startswith("RM_IHPSG13_2P")]
    turned = sum(1 for c in srams if c["orient"] in TURNED)
    want_plain, want_turned = rules["sram_turns"]
    check(len(srams) - turned == want_plain and turned == want_turned,
          f"{len(srams) - turned} SRAMs unturned and {turned} turned, target {want_plain} and {want_turned}")
    outside = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["at"] if pin["at"] else (-1.0, -1.0)
        if y > 1.0 or x < die_width - rules["pocket_um"]:
            outside.append(name)
    check(not outside, f"signal pins at the port pocket ({', '.join(outside[:4]) or 'all'})")


if __name__ == "__main__":
    sys.exit(main())
