#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with spare-cell clusters added in their base state.

usage: add_spares.py --level slice|top --clusters N --out COPY NETLIST

Each cluster holds two scan flops, a NAND2, a NOR2 and an inverter, named spare_<cluster>_<cell>_<n>.
Their inputs are tied low by the cluster's own tie-low cells and the flops' RESET_B high by its
tie-high cell. Every output is left open, the first flop's Q without a net and the second flop's
Q on a net with no load, so both forms of an unused output are present."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TOPS = {"slice": "edh_slice", "top": "edh_top"}


def cluster(number):
    prefix = f"spare_{number}"
    wires = [f"{prefix}_low_0", f"{prefix}_low_1", f"{prefix}_low_2", f"{prefix}_high",
             f"{prefix}_flop_1_q", f"{prefix}_nand2_0_y", f"{prefix}_nor2_0_y", f"{prefix}_inv_0_y"]
    cells = [f"sg13g2_tielo {prefix}_tielo_{tie} (.L_LO({prefix}_low_{tie}));" for tie in range(3)]
    cells.append(f"sg13g2_tiehi {prefix}_tiehi_0 (.L_HI({prefix}_high));")

    # one tie-low cell for each flop, the third for the gates
    for flop, output in ((0, ""), (1, f"{prefix}_flop_1_q")):
        low = f"{prefix}_low_{flop}"
        cells.append(f"sg13g2_sdfrbpq_1 {prefix}_flop_{flop} (.Q({output}), .CLK({low}), .RESET_B({prefix}_high), "
                     f".SCD({low}), .D({low}), .SCE({low}));")
    low = f"{prefix}_low_2"
    cells.append(f"sg13g2_nand2_1 {prefix}_nand2_0 (.Y({prefix}_nand2_0_y), .A({low}), .B({low}));")
    cells.append(f"sg13g2_nor2_1 {prefix}_nor2_0 (.Y({prefix}_nor2_0_y), .A({low}), .B({low}));")
    cells.append(f"sg13g2_inv_1 {prefix}_inv_0 (.Y({prefix}_inv_0_y), .A({low}));")
    return wires, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()
    if arguments.clusters < 1:
        parser.error("--clusters must be 1 or more")

    name = TOPS[arguments.level]
    modules = netlist.read_netlist(arguments.netlist)
    if name not in modules:
        raise netlist.NetlistError(f"no module {name} in {arguments.netlist}")
    taken = [instance.name for instance in modules[name].instances if instance.name.startswith("spare_")]
    if taken:
        raise netlist.NetlistError(f"{name} has spare cells already, first {taken[0]}")

    wires = []
    cells = []
    for number in range(arguments.clusters):
        cluster_wires, cluster_cells = cluster(number)
        wires += cluster_wires
        cells += cluster_cells

    # the clusters go last in the module, behind its own cells
    text = arguments.netlist.read_text()
    header = re.search(r"^module\s+" + name + r"\b", text, re.M)
    end = text.index("endmodule", header.end())
    addition = "".join(f" wire {wire};\n" for wire in wires) + "".join(f" {cell}\n" for cell in cells)
    text = text[:end] + addition + text[end:]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"add_spares: {arguments.clusters} clusters ({2 * arguments.clusters} spare flops, {len(cells)} cells) "
          f"in {name}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
