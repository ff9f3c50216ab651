#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain broken at its middle flop.

usage: break_chain.py --level slice|top --fault FAULT [--spare PREFIX=REASON ...]
                      --out BROKEN NETLIST [NETLIST ...]

The first netlist is the one copied, the others are read as scan_shift.py reads them.
  cut     the middle flop's scan data pin is tied low, so the chain stops in front of it
  swap    the middle flops of two neighbouring chains exchange their scan data nets
  enable  the middle flop's scan enable is tied low, so it captures its functional input
          while the others shift; only the simulation can see this one
  plain   a flip-flop without scan is added beside the middle flop, on its clock, off every chain
  bypass  the middle flop is taken off its chain. Its successor gets its scan data net and its
          SCD is tied low. Where a latch or block follows the middle flop, the next flop that
          another flop follows is taken. The spare flops are left as they are.
  spare_clock
          the first spare flop in its base state gets the clock of the middle flop and stays
          off every chain
  spare_data
          the first spare flop in its base state gets the data net of the middle flop on its D
  spare_reset
          the first spare flop in its base state gets the reset net of the middle flop on its
          RESET_B
  For the last three, a flop from the middle on whose net on that pin comes from no tie cell
  gives the net, since a flop without reset has its RESET_B on a tie-high cell.
  gate_test
          the test enable (SCE) of the clock gate that clocks the middle flop is tied low, so
          the registers behind it shift only in cycles whose functional enable is high. Where
          no gate clocks the middle flop, or one whose functional enable is tied high (the
          divider's gate of clk_core), the next gated flop of the chain is taken.

--spare takes the rules that scan_shift.py is given, so that a netlist with spare flops
reads as sound before it is broken."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DEFAULT_CHAIN = {"slice": 3, "top": 18}
CLOCK_GATE = "sg13g2_slgcp_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(DEFAULT_CHAIN), required=True)
    parser.add_argument("--fault", choices=("cut", "swap", "enable", "plain", "bypass", "spare_clock", "spare_data",
                                            "spare_reset", "gate_test"),
                        required=True)
    parser.add_argument("--chain", type=int, help="chain to break (3 at the slice, 18 at the top if not given)")
    parser.add_argument("--spare", type=netlist.spare_rule, action="append", default=[], metavar="PREFIX=REASON")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    library = netlist.read_library(netlist.cell_files() + sorted(netlist.SRAM_MODELS.glob("RM_IHPSG13_*_bist.v")))
    modules, chains, problems, accepted = netlist.check_chains(arguments.level, arguments.netlists, library,
                                                               arguments.spare)
    if problems:
        raise netlist.NetlistError(f"the netlist is broken already: {problems[0]}")
    module = {"slice": "edh_slice", "top": "edh_top"}[arguments.level]
    index = DEFAULT_CHAIN[arguments.level] if arguments.chain is None else arguments.chain
    if not 0 < index < len(chains):
        raise netlist.NetlistError(f"no chain {index} with a neighbour below it")

    def middle(chain):
        if not chain.flops:
            raise netlist.NetlistError(f"chain {chain.index} has no flop of its own in {arguments.netlists[0]}")
        return chain.flops[len(chain.flops) // 2]

    text = arguments.netlists[0].read_text()
    target = middle(chains[index])
    if arguments.fault == "cut":
        text = netlist.add_tie(text, module, "sg13g2_tielo", "L_LO", "broken_chain_low")
        text = netlist.connect(text, target, "SCD", "broken_chain_low")
        change = f"{target}: SCD tied low"
    elif arguments.fault == "enable":
        text = netlist.add_tie(text, module, "sg13g2_tielo", "L_LO", "broken_chain_low")
        text = netlist.connect(text, target, "SCE", "broken_chain_low")
        change = f"{target}: SCE tied low"
    elif arguments.fault == "bypass":
        target, successor = bypassed(chains[index], target, [prefix for prefix, _ in arguments.spare])
        start, end = netlist.pin_text(text, target, "SCD")
        scan_data = text[start:end]
        text = netlist.connect(text, successor, "SCD", scan_data)
        text = netlist.add_tie(text, module, "sg13g2_tielo", "L_LO", "broken_chain_low")
        text = netlist.connect(text, target, "SCD", "broken_chain_low")
        change = f"{target} off chain {index}: {successor} takes its SCD net {scan_data.strip()}, its SCD tied low"
    elif arguments.fault in ("spare_clock", "spare_data", "spare_reset"):
        spares = [name for owner, _, _, flops in accepted if owner == module for name in flops]
        if not spares:
            raise netlist.NetlistError(f"no spare flop in its base state in {module}")
        pin = {"spare_clock": "CLK", "spare_data": "D", "spare_reset": "RESET_B"}[arguments.fault]
        target = live_source(modules, module, library, chains[index], target, pin)
        start, end = netlist.pin_text(text, target, pin)
        net = text[start:end]
        text = netlist.connect(text, spares[0], pin, net)
        change = f"spare {spares[0]}: {pin} on {net.strip()}, the {pin} net of {target}"
    elif arguments.fault == "gate_test":
        gate, target = clock_gate(modules, module, library, chains[index], target)
        text = netlist.add_tie(text, module, "sg13g2_tielo", "L_LO", "broken_chain_low")
        text = netlist.connect(text, gate, "SCE", "broken_chain_low")
        change = f"clock gate {gate} of {target}: SCE tied low"
    elif arguments.fault == "plain":
        start, end = netlist.pin_text(text, target, "CLK")
        clock = text[start:end]
        text = netlist.add_tie(text, module, "sg13g2_tielo", "L_LO", "broken_chain_low")
        header = text.index("broken_chain_low_cell")
        line_end = text.index(";", header) + 1
        flop = (f"\n sg13g2_dfrbpq_1 broken_chain_plain (.CLK({clock}), .D(broken_chain_low), "
                f".RESET_B(broken_chain_low), .Q());")
        text = text[:line_end] + flop + text[line_end:]
        change = f"a plain flip-flop on the clock of {target}"
    else:
        other = middle(chains[index - 1])
        start, end = netlist.pin_text(text, target, "SCD")
        target_net = text[start:end]
        start, end = netlist.pin_text(text, other, "SCD")
        other_net = text[start:end]
        text = netlist.connect(text, target, "SCD", other_net)
        text = netlist.connect(text, other, "SCD", target_net)
        change = f"{target} (chain {index}) and {other} (chain {index - 1}): SCD nets exchanged"

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"break_chain: {change}, written to {arguments.out}")
    return 0


def live_source(modules, name, library, chain, start, pin):
    """The first flop from start on whose net on the pin comes from no tie cell."""
    library = dict(library)
    if "edh_slice" in modules:
        block = modules["edh_slice"]
        library["edh_slice"] = {port: block.directions[port] for port in block.ports}
    module = modules[name]
    nets = netlist.Connectivity(module, library)
    named = {instance.name: instance for instance in module.instances}
    flops = chain.flops
    for flop in flops[flops.index(start):] + flops[:flops.index(start)]:
        driver = nets.drivers.get(named[flop].net(pin))
        if driver is not None and driver[0].cell not in (netlist.TIE_LOW, netlist.TIE_HIGH):
            return flop
    raise netlist.NetlistError(f"no flop of chain {chain.index} has a {pin} net from a gate")


def clock_gate(modules, name, library, chain, start):
    """The first flop from start on whose clock comes through the tree's buffers and inverters
    from a clock gate with a functional enable that can fall, and that gate."""
    library = dict(library)
    if "edh_slice" in modules:
        block = modules["edh_slice"]
        library["edh_slice"] = {port: block.directions[port] for port in block.ports}
    module = modules[name]
    nets = netlist.Connectivity(module, library)
    named = {instance.name: instance for instance in module.instances}
    flops = chain.flops
    for flop in flops[flops.index(start):] + flops[:flops.index(start)]:
        net = named[flop].net("CLK")
        for _ in range(64):
            driver = nets.drivers.get(net)
            if driver is None:
                break
            instance, _ = driver
            if instance.cell == CLOCK_GATE:
                enable = nets.drivers.get(instance.net("GATE"))
                if enable is not None and enable[0].cell == "sg13g2_tiehi":
                    break
                return instance.name, flop
            if not (netlist.BUFFER.match(instance.cell) or netlist.INVERTER.match(instance.cell)):
                break
            net = instance.net("A")
    raise netlist.NetlistError(f"no flop of chain {chain.index} is clocked through a {CLOCK_GATE}")


def bypassed(chain, start, spare_prefixes):
    """The first flop from start on that is no spare and is followed on the chain by another
    flop, and that flop."""
    order = chain.sequence
    begin = order.index(("flop", start))
    for position in range(begin, len(order) - 1):
        kind, name = order[position]
        if kind == "flop" and order[position + 1][0] == "flop" and \
                not any(name.startswith(prefix) for prefix in spare_prefixes):
            return name, order[position + 1][1]
    raise netlist.NetlistError(f"chain {chain.index} has no flop after {start} that is followed by a flop")


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
