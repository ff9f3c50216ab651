#!/usr/bin/env python3
"""Write a copy of a netlist in which one control register has its reset pin tied high.

usage: break_reset.py --level slice|top [--register NAME] --out BROKEN NETLIST

The default registers hold their own unknown value once they start from one: the result
port's acknowledge toggle in the slice and the shot sequencer's running bit at the top."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DEFAULT_REGISTER = {"slice": "u_result_port.acknowledge", "top": "u_shot_sequencer.running"}
TOPS = {"slice": "edh_slice", "top": "edh_top"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--register", help="RTL name of the register")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    arguments = parser.parse_args()

    library = netlist.read_library(netlist.cell_files())
    modules = netlist.read_netlist(arguments.netlist)
    name = TOPS[arguments.level]
    if name not in modules:
        raise netlist.NetlistError(f"no module {name} in {arguments.netlist}")
    register = netlist.find_register(modules[name], library, arguments.register or DEFAULT_REGISTER[arguments.level])

    text = arguments.netlist.read_text()
    text = netlist.add_tie(text, name, "sg13g2_tiehi", "L_HI", "broken_reset_high")
    text = netlist.connect(text, register.name, "RESET_B", "broken_reset_high")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"break_reset: {register.name}: RESET_B tied high, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
