#!/usr/bin/env python3
"""Write a copy of a netlist in which one register's data pin takes a constant 0.

usage: break_data.py --level slice|top [--register NAME] --out BROKEN NETLIST

The default register of the slice is SRAM part 2's write flag, so a halving that must
rewrite part 2 leaves its old counts in the SRAM."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DEFAULT_REGISTER = {"slice": "u_pipeline.s5_parts[2]"}
TOPS = {"slice": "edh_slice", "top": "edh_top"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--register", help="RTL name of the register")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    name = TOPS[arguments.level]
    register_name = arguments.register or DEFAULT_REGISTER.get(arguments.level)
    if not register_name:
        raise netlist.NetlistError(f"no default register at level {arguments.level}, name one with --register")
    library = netlist.read_library(netlist.cell_files())
    modules = netlist.read_netlist(arguments.netlist)
    if name not in modules:
        raise netlist.NetlistError(f"no module {name} in {arguments.netlist}")
    register = netlist.find_register(modules[name], library, register_name)
    before = register.net("D")

    text = arguments.netlist.read_text()
    text = netlist.add_tie(text, name, "sg13g2_tielo", "L_LO", "broken_data_low")
    text = netlist.connect(text, register.name, "D", "broken_data_low")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"break_data: {register.name} ({register.cell}): D tied low in place of {before}, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
