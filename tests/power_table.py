#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

GROUPS = ["flip-flops", "clock gates", "clock tree", "SRAMs", "other logic"]


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"sg13g2_s?dfr|sg13g2_dllrq|sg13g2_dlhq", cell):
        return "flip-flops"
    if re.match(r"(clkbuf|clkload|clk_|cts_)", instance.split(".")[-1]) or instance.startswith("clkbuf"):
        return "clock tree"
    return "other logic"


def unit_of(instance):
    if instance.startswith("spare_"):
        return "spares"
    if "." not in instance:
        if re.search(r"clk|clkbuf|clkload", instance):
            return "clock tree"
        return "repair and ports"
    return re.sub(r"\[\d+\]$", "", instance.split(".")[0])


def read(path):
    groups = defaultdict(float)
    units = defaultdict(float)
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"power_table: {path} has no total_w column")
        for row in rows:
            milliwatts = float(row["total_w"]) * 1e3
            groups[group_of(row["instance"], row["cell"])] += milliwatts
            units[unit_of(row["instance"])] += milliwatts
    if not groups:
        sys.exit(f"power_table: {path} has no instances")
    return groups, units


def table(title, names, before, after, releases):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - " + title.split()[-1].capitalize(),
             f"     - Release {releases[0]} (mW)", f"     - Release {releases[1]} (mW)", "     - Change (mW)"]
    for name in names:
        old = before.get(name, 0.0)
        new = after.get(name, 0.0)
        lines += [f"   * - {name}", f"     - {old:.2f}", f"     - {new:.2f}", f"     - {new - old:+.2f}"]
    old = sum(before.values())
    new = sum(after.values())
    lines += ["   * - total", f"     - {old:.2f}", f"     - {new:.2f}", f"     - {new - old:+.2f}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="instances.tsv of the earlier release")
    parser.add_argument("after", help="instances.tsv of the later release")
    parser.add_argument("--releases", nargs=2, default=["1.2", "1.3"], help="names of the two releases")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    groups_before, units_before = read(arguments.before)
    groups_after, units_after = read(arguments.after)
    units = sorted(set(units_before) | set(units_after), key=lambda name: -max(units_before.get(name, 0), units_after.get(name, 0)))
    lines = table(f"{arguments.level.capitalize()} by group", GROUPS, groups_before, groups_after, arguments.releases)
    lines += table(f"{arguments.level.capitalize()} by unit", units, units_before, units_after, arguments.releases)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
